# ==============================================================================
# pin_order_rows.tcl
# Floorplan pin placement from a faulty pin order file
# ==============================================================================

# Usage: openroad -exit tests/cases/pin_order_rows.tcl
# with CHECK_LEFS, CHECK_DEF (a placed DEF), FLOW_RULES, PIN_ROWS_OUT (the
# faulty file to write) and PIN_ROWS_CASE set: missing leaves out the row of
# vin_data[7], unknown adds a row for a port that the design lacks, and
# unparsed adds a row of five fields. The placement must stop with an error.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] .. .. flow mayapple_cac setup.tcl]

set channel [open $pin_order_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

switch $::env(PIN_ROWS_CASE) {
    missing  { set lines [lsearch -all -inline -not -regexp $lines {^vin_data\[7\]\s}] }
    unknown  { lappend lines "vin_data\[30\]     west   Metal3     34      3.78     930.51" }
    unparsed { lappend lines "vin_data\[30\]     west   Metal3     34      3.78" }
    default  { error "pin rows: no case $::env(PIN_ROWS_CASE)" }
}
set channel [open $::env(PIN_ROWS_OUT) w]
puts $channel [join $lines \n]
close $channel

flow_place_pin_order $::env(PIN_ROWS_OUT)
puts "pin rows: $::env(PIN_ROWS_CASE) accepted"
