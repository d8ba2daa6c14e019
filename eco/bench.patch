# ==============================================================================
# bench.patch
# Revision B of the testbench: the hold run and ID
# ==============================================================================

--- a/tb/cac_bench_pkg.sv
+++ b/tb/cac_bench_pkg.sv
@@ -26,12 +26,12 @@
   localparam int REG_FRAME_COUNT     = 8'h1C;
   localparam int REG_STATUS          = 8'h1D;
 
-  localparam int unsigned ID_VALUE   = 32'h4341_4301;
+  localparam int unsigned ID_VALUE   = 32'h4341_4302;
 
   localparam int MODE_BYPASS    = 0;
   localparam int MODE_AUTOMATIC = 1;
   localparam int MODE_MANUAL    = 2;
-  localparam int MODE_BYPASS_3  = 3;
+  localparam int MODE_HOLD      = 3;
 
   // STATUS bits
   localparam int LINE_LENGTH_ERROR = 0;
--- a/tb/mayapple_cac_tb.sv
+++ b/tb/mayapple_cac_tb.sv
@@ -150,6 +150,7 @@
   int          pix_low_edges;
   int          early_acks;
   int          idle_addr;
+  realtime     pix_edge_ns;
 
   // clamp coverage of the manual run
   int          clamp_hits [4];
@@ -279,6 +280,9 @@
   always @(posedge pix_clk)
     cycle <= cycle + 1;
 
+  always @(posedge pix_clk)
+    pix_edge_ns = $realtime;
+
   always @(negedge pix_clk) begin
     longint c;
     bit     valid;
@@ -1491,9 +1495,9 @@
       if (is_config(a))
         reg_write(a, config_reset(a));
 
-    // Bypass in both of its codes ignores a manual model
+    // Bypass, and hold after bypass, ignore a manual model
     for (int p = 0; p < 2; p++) begin
-      cfg = make_settings(96, 6, 112, (p == 0) ? MODE_BYPASS : MODE_BYPASS_3);
+      cfg = make_settings(96, 6, 112, (p == 0) ? MODE_BYPASS : MODE_HOLD);
       set_manual(cfg, q14(1.5), q14(-1.0), q14(-1.5), q14(1.0));
       scene = scene_for(SCENE_NOISE, cfg);
       scene.seed = 400 + p;
@@ -1767,6 +1771,344 @@
     note($sformatf("%0d register resets", reg_resets));
   endtask
 
+  // --------------------------------------------------------------------------
+  // Hold mode
+  // --------------------------------------------------------------------------
+
+  // One access placed against a start of frame: the frame's first pixel is
+  // taken lead cycles after the cycle count at the reg_clk edge that starts
+  // the access. The frame is queued three reg_clk cycles ahead of that edge,
+  // so that lead may be negative. An edge of either clock within 0.5 ns of a
+  // pixel-clock edge is passed over, because the cycle count there would
+  // depend on the order of the events. With taken set, the frame is modelled
+  // with the write applied.
+  task automatic access_at_frame(input bit write, input int addr, input int unsigned wdata,
+                                 input bit taken, input video_plan plan, input int lead,
+                                 output int unsigned rdata);
+    bit acked;
+    longint launch;
+    wait_cycle(next_sof_allowed);
+    host_lock();
+    repeat (4) @(negedge reg_clk);
+    forever begin
+      real since;
+      real gap;
+      since = $realtime - pix_edge_ns;
+      gap = since + 3.5 * REG_PERIOD_NS;
+      gap = gap - pix_period_ns * $floor(gap / pix_period_ns);
+      if (since > 0.5 && since < pix_period_ns - 0.5 && gap > 0.5 && gap < pix_period_ns - 0.5) begin
+        launch = cycle + longint'($floor((since + 3.5 * REG_PERIOD_NS) / pix_period_ns));
+        break;
+      end
+      @(negedge reg_clk);
+    end
+    plan.start = launch + lead;
+    if (write && taken)
+      config_shadow[addr] = wdata & config_mask(addr);
+    plans.push_back(plan);
+    repeat (3) @(negedge reg_clk);
+    fork
+      bus_access(write, addr, wdata, rdata, acked, 1);
+      begin
+        @(posedge reg_clk);
+        if (cycle != launch)
+          fail($sformatf("bench: access launched at cycle %0d, not %0d", cycle, launch));
+      end
+    join
+    host_unlock();
+    if (!acked)
+      fail($sformatf("access to %h at a start of frame not acknowledged", addr));
+    while (plan.started < 0 || cycle <= plan.started + 1)
+      @(negedge pix_clk);
+    if (plan.record == null || plan.started != plan.start)
+      fail($sformatf("bench: frame for lead %0d started at %0d, not %0d", lead, plan.started, plan.start));
+  endtask
+
+  task automatic expect_model(frame_record rec, int model [4], bit bypass, string what);
+    if (rec == null)
+      return;
+    if (rec.frame.bypass != bypass)
+      fail($sformatf("bench: %s: frame %0d bypass %0d, expected %0d", what, rec.number, rec.frame.bypass, bypass));
+    for (int i = 0; i < 4; i++)
+      if (rec.frame.active[i] != model[i])
+        fail($sformatf("bench: %s: frame %0d coefficient %0d is %0d, expected %0d", what, rec.number, i,
+                       rec.frame.active[i], model[i]));
+  endtask
+
+  task automatic expect_unchanged(frame_record rec, cac_scene scene, string what);
+    while (!rec.complete && !rec.abandoned)
+      @(negedge pix_clk);
+    for (int i = 0; i < rec.width * rec.height; i++)
+      if (rec.received[i] != scene.image[i]) begin
+        fail($sformatf("%s: pixel %0d changed", what, i));
+        break;
+      end
+  endtask
+
+  // Hold after reset, manual and automatic mode, mode changes in mid-frame and
+  // in the start-of-frame cycle, and each reset in hold mode
+  task automatic test_hold();
+    int zero [4] = '{0, 0, 0, 0};
+    int first [4];
+    int second [4];
+    int third [4];
+    int expected [4];
+    int solved_before [4];
+    int unsigned value;
+    int sof_lead;
+    bit sof_found;
+    bit old_count [-1:5];
+    bit acked;
+    settings_t cfg;
+    frame_record rec;
+    cac_scene scene;
+    video_plan plan;
+
+    reg_read(REG_ID, value);
+    if (value != 32'h4341_4302)
+      fail($sformatf("ID reads %h, revision B is 43414302", value));
+
+    // Straight after reset hold keeps bypass and the zero model
+    cfg = make_settings(96, 6, 112, MODE_HOLD);
+    set_manual(cfg, q14(1.5), q14(-1.0), q14(-1.5), q14(1.0));
+    for (int f = 0; f < 2; f++) begin
+      scene = scene_for(SCENE_NOISE, cfg);
+      scene.seed = 600 + f;
+      run_scene(cfg, scene, rec);
+      expect_model(rec, zero, 1, "hold after reset");
+      expect_unchanged(rec, scene, "hold after reset");
+    end
+
+    // After manual mode the manual model stays, whatever MANUAL_* then hold
+    cfg = make_settings(48, 6, 64, MODE_MANUAL);
+    cfg.cx = 1024;
+    set_manual(cfg, q14(0.6), q14(0.1), q14(-0.7), q14(-0.1));
+    for (int i = 0; i < 4; i++)
+      first[i] = sign_extend18(cfg.manual[i]);
+    scene = scene_for(SCENE_NOISE, cfg);
+    scene.seed = 610;
+    run_scene(cfg, scene, rec);
+    expect_model(rec, first, 0, "manual");
+    cfg.mode = MODE_HOLD;
+    set_manual(cfg, q14(-0.5), q14(0.2), q14(0.4), q14(0.3));
+    for (int f = 0; f < 2; f++) begin
+      scene.seed = 611 + f;
+      run_scene(cfg, scene, rec);
+      expect_model(rec, first, 0, "hold after manual");
+    end
+
+    // After automatic mode the model in use stays, not the later solves
+    cfg = make_settings(256, 8, 272, MODE_AUTOMATIC);
+    cfg.cx = 900;
+    for (int f = 0; f < 4; f++) begin
+      scene = scene_for(SCENE_RINGS, cfg);
+      scene.period = 10 * SUB;
+      scene.ramp = 3 * SUB;
+      scene.noise = 2;
+      scene.seed = 620 + f;
+      set_aberration(scene, 0.8 - 0.5 * f, 0.1 * f, 0.5 * f - 0.9, -0.1);
+      if (f == 2) begin
+        cfg.mode = MODE_HOLD;
+        for (int i = 0; i < 4; i++)
+          solved_before[i] = model.solved[i];
+      end
+      run_scene(cfg, scene, rec);
+      if (f == 1)
+        for (int i = 0; i < 4; i++)
+          second[i] = rec.frame.active[i];
+      if (f >= 2)
+        expect_model(rec, second, 0, "hold after automatic");
+    end
+    note($sformatf("held k1 red %0d, solved before the hold %0d, after it %0d", second[K1_RED],
+                   solved_before[K1_RED], model.solved[K1_RED]));
+    if (second[K1_RED] == solved_before[K1_RED] || second[K1_RED] == model.solved[K1_RED])
+      fail("bench: the solves did not move the model away from the one held");
+    for (int i = 0; i < 4; i++)
+      reg_check(REG_ACTIVE_K1_RED + i, "ACTIVE in hold after automatic");
+
+    // Into and out of hold in mid-frame, ahead of the frame's model load and
+    // after it; each change reaches the next frame
+    cfg = make_settings(96, 6, 112, MODE_MANUAL);
+    cfg.cx = 1024;
+    set_manual(cfg, q14(0.3), q14(-0.2), q14(-0.4), q14(0.2));
+    for (int i = 0; i < 4; i++)
+      third[i] = sign_extend18(cfg.manual[i]);
+    configure(cfg);
+    scene = scene_for(SCENE_NOISE, cfg);
+    scene.seed = 630;
+    scene.render();
+    plan = plan_from(scene.image, cfg);
+    start_plan(plan);
+    reg_write(REG_CONTROL, MODE_HOLD);
+    if (cycle >= plan.record.t0 + cfg.period)
+      fail("bench: the change into hold came after the model load");
+    check_active(plan.record);
+    check_results(plan.record);
+    wait_done(plan);
+    expect_model(plan.record, third, 0, "manual frame changed into hold");
+
+    cfg.mode = MODE_HOLD;
+    set_manual(cfg, q14(-0.6), q14(0.3), q14(0.5), q14(-0.3));
+    configure(cfg);
+    scene.seed = 631;
+    scene.render();
+    plan = plan_from(scene.image, cfg);
+    start_plan(plan);
+    wait_cycle(plan.record.t0 + 3 * cfg.period);
+    reg_write(REG_CONTROL, MODE_MANUAL);
+    check_active(plan.record);
+    check_results(plan.record);
+    wait_done(plan);
+    expect_model(plan.record, third, 0, "hold frame changed to manual");
+    cfg.mode = MODE_MANUAL;
+    scene.seed = 632;
+    run_scene(cfg, scene, rec);
+    for (int i = 0; i < 4; i++)
+      first[i] = sign_extend18(cfg.manual[i]);
+    expect_model(rec, first, 0, "manual after hold");
+
+    // The start-of-frame cycle as the register port sees it: the last cycle
+    // in which FRAME_COUNT still reads the count from before the frame
+    cfg = make_settings(48, 6, 64, MODE_MANUAL);
+    cfg.cx = 1024;
+    configure(cfg);
+    sof_found = 0;
+    for (int lead = -1; lead <= 5; lead++) begin
+      int unsigned count_before;
+      scene = scene_for(SCENE_NOISE, cfg);
+      scene.seed = 645 + lead;
+      scene.render();
+      plan = plan_from(scene.image, cfg);
+      count_before = model.frame_count;
+      access_at_frame(0, REG_FRAME_COUNT, 0, 0, plan, lead, value);
+      if (value != count_before && value != count_before + 1)
+        fail($sformatf("FRAME_COUNT reads %0d at a start of frame, not %0d or %0d", value, count_before, count_before + 1));
+      old_count[lead] = (value == count_before);
+      if (old_count[lead] && !sof_found) begin
+        sof_lead = lead;
+        sof_found = 1;
+      end
+      if (!old_count[lead] && sof_found)
+        fail($sformatf("FRAME_COUNT read at lead %0d after the start of frame returned the old count", lead));
+      wait_done(plan);
+    end
+    if (!sof_found || sof_lead < 0 || sof_lead > 4)
+      fail($sformatf("bench: start-of-frame cycle at lead %0d, not inside the sweep", sof_lead));
+    note($sformatf("start-of-frame cycle at lead %0d", sof_lead));
+
+    // A CONTROL write in the start-of-frame cycle goes to the next frame, and
+    // one a cycle earlier to this frame, into hold and out of it
+    for (int lead = sof_lead - 1; lead <= sof_lead + 1 && sof_found; lead++) begin
+      bit taken;
+      taken = lead > sof_lead;
+
+      cfg = make_settings(48, 6, 64, MODE_MANUAL);
+      cfg.cx = 1024;
+      set_manual(cfg, q14(0.5) + lead, 0, q14(-0.5), 0);
+      for (int i = 0; i < 4; i++)
+        first[i] = sign_extend18(cfg.manual[i]);
+      scene = scene_for(SCENE_NOISE, cfg);
+      scene.seed = 650 + lead;
+      run_scene(cfg, scene, rec);
+      set_manual(cfg, q14(-0.5), 0, q14(0.5) + lead, 0);
+      for (int i = 0; i < 4; i++)
+        second[i] = sign_extend18(cfg.manual[i]);
+      configure(cfg);
+      scene.seed = 660 + lead;
+      scene.render();
+      plan = plan_from(scene.image, cfg);
+      access_at_frame(1, REG_CONTROL, MODE_HOLD, taken, plan, lead, value);
+      check_active(plan.record);
+      check_results(plan.record);
+      wait_done(plan);
+      for (int i = 0; i < 4; i++)
+        expected[i] = taken ? first[i] : second[i];
+      expect_model(plan.record, expected, 0, $sformatf("into hold at lead %0d", lead));
+
+      cfg.mode = MODE_HOLD;
+      set_manual(cfg, q14(0.25), q14(0.25), q14(-0.25) - lead, q14(-0.25));
+      for (int i = 0; i < 4; i++)
+        third[i] = sign_extend18(cfg.manual[i]);
+      configure(cfg);
+      scene.seed = 670 + lead;
+      scene.render();
+      plan = plan_from(scene.image, cfg);
+      access_at_frame(1, REG_CONTROL, MODE_MANUAL, taken, plan, lead, value);
+      check_active(plan.record);
+      check_results(plan.record);
+      wait_done(plan);
+      for (int i = 0; i < 4; i++)
+        expected[i] = taken ? third[i] : second[i];
+      expect_model(plan.record, expected, 0, $sformatf("out of hold at lead %0d", lead));
+      reg_check(REG_CONTROL, "after the write at the start of frame");
+    end
+
+    // Register reset alone in mid-frame: hold and its model stay, and an
+    // access in the first cycle after the reset is served
+    cfg = make_settings(96, 6, 112, MODE_MANUAL);
+    cfg.cx = 1024;
+    set_manual(cfg, q14(0.7), q14(-0.3), q14(-0.8), q14(0.3));
+    for (int i = 0; i < 4; i++)
+      first[i] = sign_extend18(cfg.manual[i]);
+    scene = scene_for(SCENE_NOISE, cfg);
+    scene.seed = 680;
+    run_scene(cfg, scene, rec);
+    cfg.mode = MODE_HOLD;
+    set_manual(cfg, 0, 0, 0, 0);
+    configure(cfg);
+    scene.seed = 681;
+    scene.render();
+    plan = plan_from(scene.image, cfg);
+    start_plan(plan);
+    wait_cycle(plan.record.t0 + 2 * cfg.period + cfg.period / 2);
+    host_lock();
+    @(negedge reg_clk);
+    #(4.9);
+    reg_rst_n = 1'b0;
+    reg_resets++;
+    repeat (3) @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    bus_access(0, REG_CONTROL, 0, value, acked, 1);
+    if (!acked || value != MODE_HOLD)
+      fail($sformatf("read of CONTROL in the first cycle after reg_rst_n gives %h", value));
+    host_unlock();
+    for (int i = 0; i < 4; i++)
+      reg_check(REG_ACTIVE_K1_RED + i, "after reg_rst_n in hold");
+    check_results(plan.record);
+    wait_done(plan);
+    expect_model(plan.record, first, 0, "hold across reg_rst_n");
+    scene.seed = 682;
+    run_scene(cfg, scene, rec);
+    expect_model(rec, first, 0, "hold after reg_rst_n");
+
+    // Pixel reset alone in mid-frame: the held model is lost, CONTROL reads
+    // zero in the first cycle after, and hold then keeps bypass
+    scene.seed = 683;
+    scene.render();
+    plan = plan_from(scene.image, cfg);
+    start_plan(plan);
+    wait_cycle(plan.record.t0 + 2 * cfg.period + cfg.period / 2);
+    host_lock();
+    @(negedge reg_clk);
+    #(3.3);
+    pix_rst_n = 1'b0;
+    repeat (6) @(negedge reg_clk);
+    pix_rst_n = 1'b1;
+    bus_access(0, REG_CONTROL, 0, value, acked, 1);
+    if (!acked || value != 0)
+      fail($sformatf("read of CONTROL in the first cycle after pix_rst_n gives %h", value));
+    host_unlock();
+    wait_done(plan);
+    for (int i = 0; i < 4; i++)
+      reg_check(REG_ACTIVE_K1_RED + i, "after pix_rst_n in hold");
+    cfg.mode = MODE_HOLD;
+    set_manual(cfg, q14(0.9), q14(0.4), q14(-0.9), q14(-0.4));
+    scene.seed = 684;
+    run_scene(cfg, scene, rec);
+    expect_model(rec, zero, 1, "hold after pix_rst_n");
+    expect_unchanged(rec, scene, "hold after pix_rst_n");
+  endtask
+
   // ==========================================================================
   // Run control
   // ==========================================================================
@@ -1839,6 +2181,7 @@
       "regmap":    begin watchdog_cycles = 400_000;   test_regmap();    end
       "reset_pix": begin watchdog_cycles = 400_000;   test_reset_pix(); end
       "reset_reg": begin watchdog_cycles = 400_000;   test_reset_reg(); end
+      "hold":      begin watchdog_cycles = 400_000;   test_hold();      end
       default:     fail($sformatf("unknown test %s", test));
     endcase
 
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=tall",
       "+test=regmap",
       "+test=reset_pix",
-      "+test=reset_reg"
+      "+test=reset_reg",
+      "+test=hold"
     ]
   },
   "spec": "doc/plan.rst",
