# ==============================================================================
# exception_mutations.tcl
# Functional constraints with one crossing exception widened
# ==============================================================================

# Usage: tclsh tests/cases/exception_mutations.tcl SDC CASE OUT
# widen: the crossing bound into pix_clk starts at every input
# full:  the crossing false path into pix_clk has lost -hold

lassign $argv sdc case out

set crossing {-from [get_clocks reg_clk] -to [get_clocks pix_clk]}
switch -- $case {
    widen {
        set old "set_max_delay -ignore_clock_latency \$pix_period $crossing"
        set new "set_max_delay -ignore_clock_latency \$pix_period -from \[all_inputs\] -to \[get_clocks pix_clk\]"
    }
    full {
        set old "set_false_path -hold $crossing"
        set new "set_false_path $crossing"
    }
    default {
        puts "exception_mutations: unknown case '$case'"
        exit 1
    }
}

set in [open $sdc]
set text [read $in]
close $in

# The line must be there exactly once
set at [string first $old $text]
if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
    puts "exception_mutations: $case: '$old' is not in $sdc once"
    exit 1
}
set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
set output [open $out w]
puts -nonewline $output $text
close $output
puts "exception_mutations: $case: $new"
