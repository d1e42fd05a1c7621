--- a/tb/ldpc_dec_tb.sv
+++ b/tb/ldpc_dec_tb.sv
@@ -14,11 +14,14 @@
   localparam logic [11:0] REG_PERF_ITERATION = 12'h01C;
   localparam logic [11:0] REG_PERF_ROUND_TRIP = 12'h020;
   localparam logic [11:0] REG_PERF_CHECK_INTERVAL = 12'h024;
+  localparam logic [11:0] REG_FRAMES_FAILED = 12'h028;    // revision 1.1
 
-  localparam logic [31:0] ID_VALUE = 32'h4C44_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;        // revision 1.1
   localparam logic [31:0] CTRL_DEFAULT = 32'h0000_010A;
   localparam logic [31:0] CTRL_PARTIAL = 32'h0000_0102;    // two iterations, early stop on
   localparam logic [31:0] CTRL_MASK = 32'h0000_011F;
+  localparam logic [31:0] CTRL_THREE = 32'h0000_0103;      // max_iter 3, early stop on, as the noisy vectors
+  localparam logic [31:0] IRQ_MASK = 32'h0000_0007;        // done, dropped and failed
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -41,7 +44,7 @@
   localparam int OUT_DEPTH = 4096;
   localparam int MAX_SEQUENCE = 256;
   localparam int MAX_ERRORS = 20;
-  localparam int unsigned WATCHDOG_CYCLES = 150000;
+  localparam int unsigned WATCHDOG_CYCLES = 300000;
 
   // CLOCKS AND RESETS
   real period_ns = 1.111;
@@ -285,6 +288,21 @@
     return out_memory[packet_first[packet] + DECISION_BEATS][63:0];
   endfunction
 
+  // Packets whose status beat in the vectors has converged = 0. Each of their frames sets IRQ_STATUS.failed
+  // and counts in FRAMES_FAILED.
+  function automatic int failing_packets(input int first, input int count);
+    logic [63:0] status;
+    int failing;
+
+    failing = 0;
+    for (int p = 0; p < count; p++) begin
+      status = packet_status(first + p);
+      if (!status[8])
+        failing++;
+    end
+    return failing;
+  endfunction
+
   function automatic logic [63:0] make_status(input int frame_number, input int iterations);
     return {32'h0, frame_number[15:0], 11'h0, iterations[4:0]};
   endfunction
@@ -334,6 +352,28 @@
     return send_frame(frame, frame_length[frame], frame_name[frame]);
   endfunction
 
+  // A run of one-beat frames, each with tlast, under one sequence number.
+  function automatic int send_runts(input int frame, input int count);
+    int sequence_number;
+    logic [96:0] beat;
+
+    sequence_number = sequences;
+    sequences++;
+    sequence_name[sequence_number] = $sformatf("%0d one-beat frames", count);
+    sequence_length[sequence_number] = 1;
+    sequence_taken[sequence_number] = 0;
+    sequence_first_cycle[sequence_number] = 0;
+    sequence_last_cycle[sequence_number] = 0;
+    sequence_packet[sequence_number] = -1;
+    beat = in_memory[frame_first[frame]];
+    beat[96] = 1'b1;
+    repeat (count) begin
+      send_beat.push_back(beat);
+      send_sequence.push_back(sequence_number);
+    end
+    return sequence_number;
+  endfunction
+
   function automatic void drive_input();
     if (!input_offered && send_beat.size() > 0 && cycle >= send_not_before && !chance(input_gap_percent))
       input_offered = 1'b1;
@@ -462,6 +502,9 @@
                              s_axis_llr_tready, m_axis_dec_tvalid, m_axis_dec_tlast, s_axil_awready, s_axil_wready,
                              s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq, s_axil_bresp, s_axil_rresp, scan_out));
 
+    if (x_check_armed && s_axil_awready !== s_axil_wready)
+      report_error($sformatf("s_axil_awready %b and s_axil_wready %b differ", s_axil_awready, s_axil_wready));
+
     // reset windows
     if (cycle >= 2 && !core_rst_seen && (s_axis_llr_tready !== 1'b0 || m_axis_dec_tvalid !== 1'b0))
       report_error($sformatf("core reset in force, but s_axis_llr_tready %b m_axis_dec_tvalid %b",
@@ -751,6 +794,7 @@
       REG_PERF_ITERATION: return "PERF_ITERATION";
       REG_PERF_ROUND_TRIP: return "PERF_ROUND_TRIP";
       REG_PERF_CHECK_INTERVAL: return "PERF_CHECK_INTERVAL";
+      REG_FRAMES_FAILED: return "FRAMES_FAILED";
       default: return $sformatf("address %h", address);
     endcase
   endfunction
@@ -851,6 +895,7 @@
     int count;
     int dropped;
     int decoded;
+    int failed;
 
     find_case(name, first_frame, frames, first_packet, count);
     write_register(REG_CTRL, control);
@@ -872,16 +917,18 @@
     end
     if (decoded != count)
       bench_fail($sformatf("case %0s has %0d whole frames and %0d output packets", name, decoded, count));
+    failed = failing_packets(first_packet, count);
 
     wait_drained({name, " decisions"});
     wait_irq(1'b1, 200, "event of the last frame");
     expect_register(REG_FRAMES_DECODED, decoded, name);
     expect_register(REG_FRAMES_DROPPED, dropped, name);
-    expect_register(REG_IRQ_STATUS, {30'h0, dropped != 0, 1'b1}, name);
+    expect_register(REG_FRAMES_FAILED, failed, name);
+    expect_register(REG_IRQ_STATUS, {29'h0, failed != 0, dropped != 0, 1'b1}, name);
     expect_register(REG_LAST_FRAME, {23'h0, packet_seen_status[packets - 1][8], 3'h0,
                                      packet_seen_status[packets - 1][4:0]}, name);
     expect_perf(name);
-    $display("INFO %0s: %0d frames decoded, %0d dropped", name, decoded, dropped);
+    $display("INFO %0s: %0d frames decoded, %0d dropped, %0d failed", name, decoded, dropped, failed);
   endtask
 
   task automatic run_nonconverge();
@@ -890,6 +937,7 @@
     int first_packet;
     int count;
     int extrinsic_count;
+    int frame_number;
     logic [63:0] status;
 
     find_case("noisy", first_frame, frames, first_packet, count);
@@ -911,6 +959,8 @@
                                status_text(packet_seen_status[p])));
     expect_register(REG_LAST_FRAME, 32'h0000_0003, "after the noisy frames");
     expect_register(REG_FRAMES_DECODED, count, "after the noisy frames");
+    expect_register(REG_FRAMES_FAILED, count, "after the noisy frames");
+    expect_register(REG_IRQ_STATUS, 32'h5, "after the noisy frames");
     expect_perf("after the noisy frames");
 
     // Frames far below the working point, in which write-backs of every lane keep four extrinsic entries
@@ -926,7 +976,198 @@
     status = packet_status(first_packet + frames - 1);
     expect_register(REG_LAST_FRAME, {23'h0, status[8], 3'h0, status[4:0]}, "after the extrinsic frames");
     expect_register(REG_FRAMES_DECODED, count + frames, "after the extrinsic frames");
+    expect_register(REG_FRAMES_FAILED, count + failing_packets(first_packet, frames), "after the extrinsic frames");
     expect_perf("after the extrinsic frames");
+
+    frame_number = count + frames;
+    run_failing_and_converging(frame_number);
+    run_failed_beside_dropped(frame_number);
+  endtask
+
+  // FAILING AND CONVERGING FRAMES BACK TO BACK
+  // A failing frame, a converging one and a failing one again, each loaded while the frame ahead decodes, so
+  // that the decoder decides them back to back. The registers are read after each done event, and IRQ_STATUS
+  // is cleared before the next one. With only failed enabled, irq rises for the first failing frame and stays
+  // low for the converging one; with only done enabled, it rises for the second failing frame. A read taken at
+  // the axi edge after an irq rise returns the status as that rise left it, so it shows failed set with done
+  // at the first rise and done set with failed at the last.
+  task automatic run_failing_and_converging(inout int frame_number);
+    int noisy_first;
+    int noisy_frames;
+    int noisy_packet;
+    int noisy_count;
+    int work_first;
+    int work_frames;
+    int work_packet;
+    int work_count;
+    int quick;
+    int packets_before;
+    int sequence_numbers [0:2];
+    logic [31:0] decoded_before;
+    logic [31:0] failed_before;
+    logic [63:0] status;
+
+    find_case("noisy", noisy_first, noisy_frames, noisy_packet, noisy_count);
+    find_case("workload", work_first, work_frames, work_packet, work_count);
+    if (noisy_count < 2 || noisy_frames != noisy_count || failing_packets(noisy_packet, noisy_count) != noisy_count)
+      bench_fail("the noisy vectors do not hold two whole frames that fail");
+    // A frame that converges within 3 iterations gives the same result whichever max_iter it samples.
+    quick = -1;
+    for (int p = 0; p < work_count && quick < 0; p++) begin
+      status = packet_status(work_packet + p);
+      if (status[8] && status[4:0] <= 3)
+        quick = p;
+    end
+    if (quick < 0)
+      bench_fail("no workload frame converges within 3 iterations");
+
+    write_register(REG_CTRL, CTRL_THREE);
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    read_register(REG_FRAMES_DECODED, decoded_before);
+    read_register(REG_FRAMES_FAILED, failed_before);
+    packets_before = packets;
+    sequence_numbers[0] = send_whole(noisy_first);
+    expect_packet(noisy_packet, frame_number, packet_name[noisy_packet]);
+    sequence_numbers[1] = send_whole(work_first + quick);
+    expect_packet(work_packet + quick, frame_number + 1, packet_name[work_packet + quick]);
+    sequence_numbers[2] = send_whole(noisy_first + 1);
+    expect_packet(noisy_packet + 1, frame_number + 2, packet_name[noisy_packet + 1]);
+    frame_number += 3;
+
+    // failing frame ahead of a converging one
+    wait_irq(1'b1, 20000, "failed event of the failing frame ahead of a converging one");
+    expect_register(REG_IRQ_STATUS, 32'h5, "failing frame ahead of a converging one, read at the failed irq");
+    if (read_accept_cycle != irq_rise_edge + 1)
+      report_error($sformatf("IRQ_STATUS read at axi edge %0d, planned for the edge after the irq rise at %0d",
+                             read_accept_cycle, irq_rise_edge));
+    expect_register(REG_FRAMES_DECODED, decoded_before + 1, "failing frame ahead of a converging one");
+    expect_register(REG_FRAMES_FAILED, failed_before + 1, "failing frame ahead of a converging one");
+    expect_register(REG_LAST_FRAME, 32'h0000_0003, "failing frame ahead of a converging one");
+    write_register(REG_IRQ_STATUS, 32'h5);
+    axi_points(2);
+    if (irq !== 1'b0)
+      report_error("irq high after IRQ_STATUS done and failed were cleared");
+    irq_must_stay_low = 1'b1;
+
+    // converging frame between the two failing ones
+    wait_packets(packets_before + 2, "the converging frame between two failing ones");
+    expect_register(REG_IRQ_STATUS, 32'h1, "converging frame behind a failing one");
+    expect_register(REG_FRAMES_DECODED, decoded_before + 2, "converging frame behind a failing one");
+    expect_register(REG_FRAMES_FAILED, failed_before + 1, "converging frame behind a failing one");
+    status = packet_status(work_packet + quick);
+    expect_register(REG_LAST_FRAME, {23'h0, status[8], 3'h0, status[4:0]}, "converging frame behind a failing one");
+    write_register(REG_IRQ_STATUS, 32'h1);
+    write_register(REG_IRQ_ENABLE, 32'h1);
+    axi_points(2);
+    irq_must_stay_low = 1'b0;
+
+    // failing frame behind a converging one
+    wait_irq(1'b1, 20000, "done event of the failing frame behind a converging one");
+    expect_register(REG_IRQ_STATUS, 32'h5, "failing frame behind a converging one, read at the done irq");
+    if (read_accept_cycle != irq_rise_edge + 1)
+      report_error($sformatf("IRQ_STATUS read at axi edge %0d, planned for the edge after the irq rise at %0d",
+                             read_accept_cycle, irq_rise_edge));
+    expect_register(REG_FRAMES_DECODED, decoded_before + 3, "failing frame behind a converging one");
+    expect_register(REG_FRAMES_FAILED, failed_before + 2, "failing frame behind a converging one");
+    expect_register(REG_LAST_FRAME, 32'h0000_0003, "failing frame behind a converging one");
+    wait_drained("failing and converging frames back to back");
+    for (int i = 1; i < 3; i++)
+      if (sequence_last_cycle[sequence_numbers[i]] > packet_first_cycle[packets_before + i - 1])
+        report_error($sformatf("%0s finished loading at cycle %0d, after the frame ahead was decided (its decisions from cycle %0d), so the two were not back to back",
+                               sequence_name[sequence_numbers[i]], sequence_last_cycle[sequence_numbers[i]],
+                               packet_first_cycle[packets_before + i - 1]));
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    $display("INFO failing, converging and failing frames decided back to back");
+  endtask
+
+  // FAILED AND DROPPED EVENTS AT ONE EDGE
+  // A frame sent from an idle decoder at one schedule phase decides at the same cycle every time, and a dropped
+  // frame raises its event a fixed number of cycles after its tlast. Reference runs of a failing frame and of a
+  // one-beat frame give both times. The failing frame is then sent again, and the one-beat frame is offered so
+  // that its tlast is taken that number of cycles ahead of the failing frame's done edge. The pair goes twice,
+  // with only done and then only dropped enabled, so that irq shows that each event lands at that edge. Each
+  // time the failing frame sets done and failed and counts as decoded and failed, and the drop sets dropped and
+  // counts as dropped.
+  task automatic run_failed_beside_dropped(inout int frame_number);
+    int noisy_first;
+    int noisy_frames;
+    int noisy_packet;
+    int noisy_count;
+    int sequence_number;
+    int short_number;
+    int rises;
+    int unsigned done_offset;
+    int unsigned drop_offset;
+    int unsigned done_edge;
+    int unsigned tlast_edge;
+    logic [31:0] decoded_before;
+    logic [31:0] failed_before;
+    logic [31:0] dropped_before;
+    string enabled;
+    string when;
+
+    find_case("noisy", noisy_first, noisy_frames, noisy_packet, noisy_count);
+    write_register(REG_CTRL, CTRL_THREE);
+
+    // the failing frame alone: its done edge after its first beat
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
+    write_register(REG_IRQ_ENABLE, 32'h1);
+    rises = irq_rises;
+    send_aligned(noisy_first, noisy_packet, frame_number, sequence_number);
+    frame_number++;
+    wait_irq_rises(rises + 1, "done of the failing reference frame");
+    done_offset = irq_rise_cycle - sequence_first_cycle[sequence_number];
+    wait_drained("the failing reference frame");
+
+    // a one-beat frame alone: its dropped edge after its tlast
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
+    write_register(REG_IRQ_ENABLE, 32'h2);
+    rises = irq_rises;
+    short_number = send_frame(noisy_first + 1, 1, "one-beat reference frame");
+    wait_irq_rises(rises + 1, "dropped event of the one-beat reference frame");
+    drop_offset = irq_rise_cycle - sequence_last_cycle[short_number];
+    $display("INFO failing frame done %0d core edges after its first beat, one-beat frame dropped %0d after its tlast",
+             done_offset, drop_offset);
+
+    for (int trial = 0; trial < 2; trial++) begin
+      enabled = trial == 0 ? "done" : "dropped";
+      when = {"failed and dropped events at one edge, ", enabled, " enabled"};
+      write_register(REG_IRQ_STATUS, IRQ_MASK);
+      write_register(REG_IRQ_ENABLE, trial == 0 ? 32'h1 : 32'h2);
+      read_register(REG_FRAMES_DECODED, decoded_before);
+      read_register(REG_FRAMES_FAILED, failed_before);
+      read_register(REG_FRAMES_DROPPED, dropped_before);
+      rises = irq_rises;
+      send_aligned(noisy_first, noisy_packet, frame_number, sequence_number);
+      frame_number++;
+      done_edge = sequence_first_cycle[sequence_number] + done_offset;
+      tlast_edge = done_edge - drop_offset;
+      wait_taken(sequence_number, FRAME_BEATS, "the failing frame to load");
+      if (cycle + 2 > tlast_edge)
+        bench_fail($sformatf("the failing frame loaded by cycle %0d, too late for a tlast at %0d", cycle, tlast_edge));
+      send_not_before = tlast_edge - 1;
+      short_number = send_frame(noisy_first + 1, 1, {"one-beat frame beside a failing frame, ", enabled, " enabled"});
+      wait_irq_rises(rises + 1, {"the ", enabled, " event of the failing and the one-beat frame"});
+      send_not_before = 0;
+      if (sequence_last_cycle[short_number] != tlast_edge)
+        report_error($sformatf("one-beat frame taken at core edge %0d, planned for %0d", sequence_last_cycle[short_number],
+                               tlast_edge));
+      if (irq_rise_cycle != done_edge)
+        report_error($sformatf("%0s event at core edge %0d, the failing frame's done edge is %0d", enabled,
+                               irq_rise_cycle, done_edge));
+      wait_drained("the failing frame beside a dropped one");
+      expect_register(REG_IRQ_STATUS, IRQ_MASK, when);
+      expect_register(REG_FRAMES_DECODED, decoded_before + 1, when);
+      expect_register(REG_FRAMES_FAILED, failed_before + 1, when);
+      expect_register(REG_FRAMES_DROPPED, dropped_before + 1, when);
+      if (irq !== 1'b1)
+        report_error({"irq low after ", when});
+    end
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    $display("INFO failed and dropped events met at core edge %0d", done_edge);
   endtask
 
   // WORKLOAD
@@ -973,6 +1214,7 @@
     read_register(REG_PERF_ROUND_TRIP, perf_round_trip);
     read_register(REG_PERF_CHECK_INTERVAL, perf_check_interval);
     expect_register(REG_FRAMES_DECODED, frames, "after the workload");
+    expect_register(REG_FRAMES_FAILED, failing_packets(first_packet, frames), "after the workload");
     if (perf_iteration != ITERATION_CYCLES || perf_round_trip != ROUND_TRIP_CYCLES
         || perf_check_interval != CHECK_INTERVAL_CYCLES)
       report_error($sformatf("PERF registers read iteration %0d round trip %0d check interval %0d, expected %0d, %0d and %0d",
@@ -1113,6 +1355,13 @@
     int first_counted;
     int packets_before;
     logic [31:0] status;
+    int noisy_first;
+    int noisy_frames;
+    int noisy_packet;
+    int noisy_count;
+    int failed;
+    int fail_first_counted;
+    int fail_uncounted;
 
     find_case("workload", first_frame, frames, first_packet, count);
     write_register(REG_IRQ_ENABLE, 32'h3);
@@ -1154,6 +1403,7 @@
     expect_register(REG_FRAMES_DROPPED, cut, "after the rest of the interrupted frame");
     expect_register(REG_FRAMES_DECODED, decoded, "after the frames that follow the core reset");
     expect_register(REG_IRQ_STATUS, 32'h3, "after the frames that follow the core reset");
+    expect_register(REG_FRAMES_FAILED, 32'h0, "after the frames that follow the core reset");
 
     // second reset: a decision packet half out
     for (int f = 4; f < 7; f++)
@@ -1211,16 +1461,17 @@
       if (packet_status(first_packet + p) % 32 < packet_status(first_packet + quick) % 32)
         quick = p;
     write_register(REG_IRQ_ENABLE, 32'h1);
-    write_register(REG_IRQ_STATUS, 32'h3);
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
     rises = irq_rises;
     send_aligned(first_frame + quick, first_packet + quick, 0, sequence_number);
     wait_irq_rises(rises + 1, "done of the reference frame");
     rise_offset = irq_rise_cycle - sequence_first_cycle[sequence_number];
     wait_drained("the reference frame");
+    expect_register(REG_IRQ_STATUS, 32'h1, "the converging reference frame");
     decoded++;
     first_counted = 0;
     for (int lead = 8; lead >= 1; lead--) begin
-      write_register(REG_IRQ_STATUS, 32'h3);
+      write_register(REG_IRQ_STATUS, IRQ_MASK);
       packets_before = packets;
       send_aligned(first_frame + quick, first_packet + quick, 0, sequence_number);
       reset_edge = sequence_first_cycle[sequence_number] + rise_offset - lead;
@@ -1234,6 +1485,9 @@
       read_register(REG_IRQ_STATUS, status);
       expect_register(REG_FRAMES_DECODED, decoded + status[0],
                       $sformatf("one-cycle core reset %0d edges ahead of the done event", lead));
+      if (status[2] !== 1'b0)
+        report_error($sformatf("converging frame set IRQ_STATUS.failed (IRQ_STATUS %h) with a one-cycle core reset %0d edges ahead of its done event",
+                               status, lead));
       if (verbose)
         $display("INFO one-cycle core reset at edge %0d, %0d ahead of the done event: counted %0d", reset_edge, lead,
                  status[0]);
@@ -1247,6 +1501,74 @@
     if (first_counted == 0 || first_counted == 8)
       report_error($sformatf("one-cycle core resets 8 to 1 edges ahead of the done event: the first counted frame at %0d",
                              first_counted));
+    expect_register(REG_FRAMES_FAILED, 32'h0, "after the one-cycle core resets ahead of converging frames");
+
+    // one-cycle resets before the done event of a failing frame
+    // The noisy frame decides at max_iter 3 without converging. Its reference run gives the core edge after
+    // which irq rises with only failed enabled, and the next runs meet a one-cycle reset from two edges more
+    // to one edge less than the lead at which the converging frame first counted. A frame whose done event is
+    // raised before the reset acts counts as decoded and as failed and sets both bits, although the pulse ends
+    // after the reset; one that the reset cuts off counts in neither and sets neither bit. Along the sweep the
+    // count switches on once, and one lead of each kind must come up.
+    find_case("noisy", noisy_first, noisy_frames, noisy_packet, noisy_count);
+    if (failing_packets(noisy_packet, 1) != 1)
+      bench_fail("noisy frame 0 converges in the vectors");
+    write_register(REG_CTRL, CTRL_THREE);
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
+    rises = irq_rises;
+    send_aligned(noisy_first, noisy_packet, 0, sequence_number);
+    wait_irq_rises(rises + 1, "failed event of the failing reference frame");
+    rise_offset = irq_rise_cycle - sequence_first_cycle[sequence_number];
+    wait_drained("the failing reference frame");
+    decoded++;
+    failed = 1;
+    expect_register(REG_IRQ_STATUS, 32'h5, "the failing reference frame");
+    expect_register(REG_FRAMES_DECODED, decoded, "the failing reference frame");
+    expect_register(REG_FRAMES_FAILED, failed, "the failing reference frame");
+    fail_first_counted = 0;
+    fail_uncounted = 0;
+    for (int lead = first_counted + 2; lead >= 1 && lead >= first_counted - 1; lead--) begin
+      write_register(REG_IRQ_STATUS, IRQ_MASK);
+      packets_before = packets;
+      send_aligned(noisy_first, noisy_packet, 0, sequence_number);
+      reset_edge = sequence_first_cycle[sequence_number] + rise_offset - lead;
+      while (cycle + 1 < reset_edge)
+        @(negedge core_clk);
+      if (packets != packets_before || packet_beats != 0)
+        report_error($sformatf("decisions out before a one-cycle core reset %0d edges ahead of a failing frame's done event",
+                               lead));
+      one_cycle_core_reset();
+      wait_drained($sformatf("the status beat after a one-cycle core reset %0d edges ahead of a failing frame's done event",
+                             lead));
+      wait_cycles(20);
+      read_register(REG_IRQ_STATUS, status);
+      if (status !== 32'h0 && status !== 32'h5)
+        report_error($sformatf("failing frame with a one-cycle core reset %0d edges ahead of its done event: IRQ_STATUS %h, expected 5 (counted) or 0 (cut off)",
+                               lead, status));
+      expect_register(REG_FRAMES_DECODED, decoded + status[0],
+                      $sformatf("failing frame, one-cycle core reset %0d edges ahead of its done event", lead));
+      expect_register(REG_FRAMES_FAILED, failed + status[0],
+                      $sformatf("failing frame, one-cycle core reset %0d edges ahead of its done event", lead));
+      if (irq !== status[0])
+        report_error($sformatf("irq %b with IRQ_STATUS %h and only failed enabled, one-cycle core reset %0d edges ahead of a failing frame's done event",
+                               irq, status, lead));
+      $display("INFO one-cycle core reset %0d edges ahead of a failing frame's done event: IRQ_STATUS %h", lead, status);
+      if (fail_first_counted != 0 && !status[0])
+        report_error($sformatf("failing frame not counted with a one-cycle core reset %0d edges ahead of its done event, but counted at %0d",
+                               lead, fail_first_counted));
+      if (fail_first_counted == 0 && status[0])
+        fail_first_counted = lead;
+      if (!status[0])
+        fail_uncounted++;
+      decoded += status[0];
+      failed += status[0];
+    end
+    if (fail_first_counted == 0 || fail_uncounted == 0)
+      report_error($sformatf("one-cycle core resets ahead of a failing frame's done event: %0d cut off, the first counted at %0d",
+                             fail_uncounted, fail_first_counted));
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
+    write_register(REG_CTRL, CTRL_DEFAULT);
   endtask
 
   // AXI RESET
@@ -1266,6 +1588,8 @@
     logic [1:0] read_response;
     logic [63:0] status;
     int unsigned release_edge;
+    logic [31:0] failed_read;
+    int third;
 
     find_case("noisy", noisy_first, noisy_frames, noisy_packet, noisy_count);
     find_case("workload", work_first, work_frames, work_packet, work_count);
@@ -1321,6 +1645,7 @@
     expect_register(REG_IRQ_STATUS, 32'h0, "after the axi reset");
     expect_register(REG_FRAMES_DECODED, 32'h0, "after the axi reset");
     expect_register(REG_FRAMES_DROPPED, 32'h0, "after the axi reset");
+    expect_register(REG_FRAMES_FAILED, 32'h0, "after the axi reset");
     expect_register(REG_LAST_FRAME, 32'h0, "after the axi reset");
     expect_register(REG_IRQ_ENABLE, 32'h1, "after the axi reset");
     expect_register(REG_ID, ID_VALUE, "after the axi reset");
@@ -1331,9 +1656,59 @@
     wait_drained("decisions after the axi reset");
     wait_irq(1'b1, 200, "done after the axi reset");
     expect_register(REG_FRAMES_DECODED, 32'h2, "after the frames that follow the axi reset");
-    expect_register(REG_IRQ_STATUS, 32'h1, "after the frames that follow the axi reset");
+    expect_register(REG_FRAMES_FAILED, 32'h1, "after the frames that follow the axi reset");
+    expect_register(REG_IRQ_STATUS, 32'h5, "after the frames that follow the axi reset");
     expect_register(REG_LAST_FRAME, {23'h0, packet_seen_status[1][8], 3'h0, packet_seen_status[1][4:0]},
                     "after the frames that follow the axi reset");
+
+    // FRAMES_FAILED across an axi reset in mid-traffic
+    // Two more failing frames are counted, and a third decodes when a second axi reset comes. A read offered
+    // in the first cycle after the release is taken at the next edge and finds FRAMES_FAILED at 0, and the
+    // third frame, which keeps the max_iter of 3 that it sampled, counts from 0 again.
+    write_register(REG_CTRL, CTRL_THREE);
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    for (int f = 0; f < 3; f++) begin
+      third = send_whole(noisy_first + f % noisy_frames);
+      expect_packet(noisy_packet + f % noisy_frames, 2 + f, packet_name[noisy_packet + f % noisy_frames]);
+    end
+    wait_packets(4, "two failing frames ahead of the second axi reset");
+    expect_register(REG_FRAMES_FAILED, 32'h3, "ahead of the second axi reset");
+    expect_register(REG_IRQ_STATUS, 32'h5, "ahead of the second axi reset");
+    if (irq !== 1'b1)
+      report_error("irq low ahead of the second axi reset with failed set and enabled");
+    if (packets != 4 || sequence_last_cycle[third] == 0)
+      report_error("the third failing frame was not decoding when the second axi reset came");
+    axi_point();
+    axi_rst_n = 1'b0;
+    $display("INFO second axi reset at axi edge %0d, cycle %0d, with %0s decoding", axi_cycle + 1, cycle + 1,
+             sequence_name[third]);
+    axi_points(4);
+    axi_rst_n = 1'b1;
+    release_edge = axi_cycle + 1;
+    irq_must_stay_low = 1'b1;
+    axi_point();
+    axil_read(REG_FRAMES_FAILED, failed_read, read_response);
+    if (read_accept_cycle != release_edge + 1 || failed_read !== 32'h0 || read_response !== RESP_OKAY)
+      report_error($sformatf("FRAMES_FAILED read offered in the first cycle after the axi reset released at edge %0d: taken at edge %0d, reads %h (response %b), expected 00000000 (00) at edge %0d",
+                             release_edge, read_accept_cycle, failed_read, read_response, release_edge + 1));
+    expect_register(REG_IRQ_STATUS, 32'h0, "after the second axi reset");
+    expect_register(REG_IRQ_ENABLE, 32'h0, "after the second axi reset");
+    expect_register(REG_FRAMES_DECODED, 32'h0, "after the second axi reset");
+    expect_register(REG_CTRL, CTRL_DEFAULT, "after the second axi reset");
+    if (packets != 4)
+      report_error("the third failing frame was out before the registers had been read");
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    irq_must_stay_low = 1'b0;
+    wait_drained("the failing frame across the second axi reset");
+    wait_irq(1'b1, 200, "failed event after the second axi reset");
+    expect_register(REG_FRAMES_FAILED, 32'h1, "after the failing frame that follows the second axi reset");
+    expect_register(REG_FRAMES_DECODED, 32'h1, "after the failing frame that follows the second axi reset");
+    expect_register(REG_IRQ_STATUS, 32'h5, "after the failing frame that follows the second axi reset");
+    expect_register(REG_LAST_FRAME, 32'h0000_0003, "after the failing frame that follows the second axi reset");
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
+    axi_points(2);
+    if (irq !== 1'b0)
+      report_error("irq high after IRQ_STATUS was cleared");
   endtask
 
   // BACKPRESSURE
@@ -1427,6 +1802,104 @@
     axi_points(2);
     if (irq !== 1'b1)
       report_error("irq low with dropped frames and only the dropped interrupt enabled");
+    count_dropped_bits(6);
+    count_decoded_bits(3, 0, 3);
+    check_address_decode();
+  endtask
+
+  // COUNTER BITS
+  // A counter is read at 2**k - 1 and 2**k for every k it reaches, so each bit is seen as 1 below a 0 and as 0
+  // below a 1. One-beat frames are dropped every two core cycles, which takes FRAMES_DROPPED to 2**13.
+  localparam int DROPPED_TOP = 8192;
+  localparam int DECODED_TOP = 128;
+
+  function automatic int next_target(input int value);
+    int target;
+
+    target = 1;
+    while (target <= value)
+      target *= 2;
+    return target - 1 > value ? target - 1 : target;
+  endfunction
+
+  task automatic count_dropped_bits(input int dropped);
+    int first_frame;
+    int frames;
+    int first_packet;
+    int count;
+    int target;
+
+    find_case("malformed", first_frame, frames, first_packet, count);
+    while (dropped < DROPPED_TOP) begin
+      target = next_target(dropped);
+      void'(send_runts(first_frame, target - dropped));
+      dropped = target;
+      wait_drained("one-beat frames");
+      axi_points(4);
+      expect_register(REG_FRAMES_DROPPED, dropped, $sformatf("after %0d drops", dropped));
+    end
+  endtask
+
+  // Every frame of the sweep is cut to one iteration and fails, because the slowest workload frame needs more,
+  // so FRAMES_DECODED and FRAMES_FAILED step together from different starting values.
+  task automatic count_decoded_bits(input int decoded, input int failed, input int frame_number);
+    int first_frame;
+    int frames;
+    int first_packet;
+    int count;
+    int slow;
+    int batch;
+    logic [63:0] status;
+    logic [63:0] slow_status;
+
+    find_case("workload", first_frame, frames, first_packet, count);
+    slow = 0;
+    for (int p = 0; p < count; p++) begin
+      status = packet_status(first_packet + p);
+      slow_status = packet_status(first_packet + slow);
+      if (status[4:0] > slow_status[4:0])
+        slow = p;
+    end
+    slow_status = packet_status(first_packet + slow);
+    if (slow_status[4:0] < 2)
+      bench_fail("the slowest workload frame converges in one iteration");
+
+    write_register(REG_CTRL, 32'h0000_0101);
+    while (decoded < DECODED_TOP) begin
+      batch = next_target(decoded) - decoded;
+      if (next_target(failed) - failed < batch)
+        batch = next_target(failed) - failed;
+      repeat (batch) begin
+        void'(send_whole(first_frame + slow));
+        expect_status_only(make_status(frame_number, 1), '1, "sweep frame");
+        frame_number++;
+      end
+      decoded += batch;
+      failed += batch;
+      wait_drained("sweep frames");
+      axi_points(4);
+      expect_register(REG_FRAMES_DECODED, decoded, $sformatf("after %0d decoded frames", decoded));
+      expect_register(REG_FRAMES_FAILED, failed, $sformatf("after %0d failed frames", failed));
+    end
+    expect_register(REG_LAST_FRAME, 32'h1, "after the sweep");
+    write_register(REG_CTRL, CTRL_DEFAULT);
+  endtask
+
+  // ADDRESS DECODE
+  // Every word address is read once the counters hold distinct values, and must return its register or 0 with SLVERR.
+  task automatic check_address_decode();
+    logic [31:0] value [0:10];
+    logic [11:0] address;
+
+    for (int r = 0; r <= 10; r++)
+      read_register(12'(4 * r), value[r]);
+    for (int word = 0; word < 1024; word++) begin
+      address = 12'(4 * word);
+      if (address <= REG_FRAMES_FAILED)
+        post_read(address, 1'b1, 1'b1, RESP_OKAY, value[word], "address sweep");
+      else
+        post_read(address, 1'b1, 1'b1, RESP_SLVERR, 32'h0, "address sweep");
+    end
   endtask
 
   // REGISTERS
@@ -1508,6 +1981,11 @@
     logic [1:0] write_response;
     logic [63:0] status;
     logic [11:0] unmapped [0:7];
+    int noisy_first;
+    int noisy_frames;
+    int noisy_packet;
+    int noisy_count;
+    int failed;
 
     find_case("workload", first_frame, frames, first_packet, count);
 
@@ -1522,6 +2000,7 @@
     expect_register(REG_PERF_ITERATION, 32'h0, "reset value");
     expect_register(REG_PERF_ROUND_TRIP, 32'h0, "reset value");
     expect_register(REG_PERF_CHECK_INTERVAL, 32'h0, "reset value");
+    expect_register(REG_FRAMES_FAILED, 32'h0, "reset value");
     if (irq !== 1'b0)
       report_error("irq high after reset");
 
@@ -1534,9 +2013,10 @@
     access_check(REG_CTRL, 32'h0, 4'h2, RESP_OKAY, 32'h0000_001F, "CTRL byte 1 cleared");
     access_check(REG_CTRL, 32'h0000_0055, 4'hF, RESP_OKAY, 32'h0000_0015, "CTRL pattern");
     access_check(REG_CTRL, CTRL_DEFAULT, 4'hF, RESP_OKAY, CTRL_DEFAULT, "CTRL restored");
-    access_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h3, "IRQ_ENABLE mask");
-    access_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE, RESP_OKAY, 32'h3, "IRQ_ENABLE upper bytes");
-    access_check(REG_IRQ_ENABLE, 32'h0, 4'hE, RESP_OKAY, 32'h3, "IRQ_ENABLE upper bytes cleared");
+    access_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, IRQ_MASK, "IRQ_ENABLE mask");
+    access_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE, RESP_OKAY, IRQ_MASK, "IRQ_ENABLE upper bytes");
+    access_check(REG_IRQ_ENABLE, 32'h0, 4'hE, RESP_OKAY, IRQ_MASK, "IRQ_ENABLE upper bytes cleared");
+    access_check(REG_IRQ_ENABLE, 32'h4, 4'h1, RESP_OKAY, 32'h4, "IRQ_ENABLE failed alone");
     access_check(REG_IRQ_ENABLE, 32'h2, 4'h1, RESP_OKAY, 32'h2, "IRQ_ENABLE byte 0");
     access_check(REG_IRQ_ENABLE, 32'h0, 4'hF, RESP_OKAY, 32'h0, "IRQ_ENABLE cleared");
     access_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "IRQ_STATUS with nothing set");
@@ -1547,10 +2027,11 @@
     access_check(REG_PERF_ITERATION, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "PERF_ITERATION is read-only");
     access_check(REG_PERF_ROUND_TRIP, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "PERF_ROUND_TRIP is read-only");
     access_check(REG_PERF_CHECK_INTERVAL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "PERF_CHECK_INTERVAL is read-only");
+    access_check(REG_FRAMES_FAILED, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "FRAMES_FAILED is read-only");
 
-    // unmapped addresses
-    unmapped[0] = 12'h028;
-    unmapped[1] = 12'h02C;
+    // unmapped addresses: 0x02C is the first unmapped word in revision 1.1
+    unmapped[0] = 12'h02C;
+    unmapped[1] = 12'h030;
     unmapped[2] = 12'h404;
     unmapped[3] = 12'h80C;
     unmapped[4] = 12'hFFC;
@@ -1571,7 +2052,8 @@
     write_register(REG_IRQ_ENABLE, 32'h0);
     post_read(REG_ID | 12'h3, 1'b1, 1'b1, RESP_OKAY, ID_VALUE, "ID read at byte 3");
     post_read(REG_PERF_CHECK_INTERVAL | 12'h3, 1'b1, 1'b1, RESP_OKAY, 32'h0, "PERF_CHECK_INTERVAL read at byte 3");
-    post_read(12'h02B, 1'b1, 1'b1, RESP_SLVERR, 32'h0, "unmapped read at byte 3 of 0x028");
+    post_read(REG_FRAMES_FAILED | 12'h3, 1'b1, 1'b1, RESP_OKAY, 32'h0, "FRAMES_FAILED read at byte 3");
+    post_read(12'h02F, 1'b1, 1'b1, RESP_SLVERR, 32'h0, "unmapped read at byte 3 of 0x02C");
     write_register(REG_CTRL, CTRL_DEFAULT);
 
     // held responses
@@ -1597,10 +2079,10 @@
     expect_register(REG_IRQ_ENABLE, 32'h3, "after the write beside a read");
     collide(REG_IRQ_ENABLE, 32'h0, 4'h1, RESP_OKAY, 32'h3, "IRQ_ENABLE collision");
     expect_register(REG_IRQ_ENABLE, 32'h0, "after the write beside a read");
-    collide(REG_IRQ_STATUS, 32'h3, 4'hF, RESP_OKAY, 32'h0, "IRQ_STATUS collision with nothing set");
+    collide(REG_IRQ_STATUS, IRQ_MASK, 4'hF, RESP_OKAY, 32'h0, "IRQ_STATUS collision with nothing set");
     collide(REG_ID, 32'h0, 4'hF, RESP_OKAY, ID_VALUE, "ID collision");
     expect_register(REG_ID, ID_VALUE, "after the write beside a read");
-    collide(12'h028, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, 32'h0, "unmapped collision");
+    collide(12'h02C, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, 32'h0, "unmapped collision");
     collide(12'hFFC, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, 32'h0, "unmapped collision");
     expect_register(REG_CTRL, CTRL_DEFAULT, "after the unmapped collisions");
     if (irq !== 1'b0)
@@ -1674,10 +2156,10 @@
     axi_points(4);
     expect_register(REG_IRQ_STATUS, 32'h3, "done and dropped");
     expect_register(REG_FRAMES_DROPPED, 32'h1, "after the short frame");
-    for (int enable = 0; enable < 4; enable++) begin
+    for (int enable = 0; enable < 8; enable++) begin
       write_register(REG_IRQ_ENABLE, enable);
       axi_points(2);
-      if (irq !== (enable != 0))
+      if (irq !== ((enable & 3) != 0))
         report_error($sformatf("irq %b with IRQ_STATUS 3 and IRQ_ENABLE %0d", irq, enable));
     end
     post_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hE, 1'b1, RESP_OKAY, "IRQ_STATUS upper bytes");
@@ -1741,6 +2223,79 @@
     collide(REG_CTRL, 32'h0000_0005, 4'h1, RESP_OKAY, CTRL_DEFAULT, "CTRL collision, byte 0");
     expect_register(REG_CTRL, 32'h0000_0105, "after the byte 0 write beside a read");
     write_register(REG_CTRL, CTRL_DEFAULT);
+
+    // The slowest frame needs more than one iteration in the vectors, so with max_iter 0 it ends unconverged and
+    // counts as failed. The frame without early stop reports its last iteration, and its converged flag, which
+    // the vectors do not give, is taken as it came out.
+    slow_status = packet_status(first_packet + slow);
+    if (slow_status[4:0] < 2)
+      bench_fail("the slowest workload frame converges in one iteration");
+    if (packet_seen_status[5][8] !== 1'b0)
+      report_error($sformatf("frame with max_iter 0: %0s, expected no convergence after one iteration",
+                             status_text(packet_seen_status[5])));
+    failed = packet_seen_status[6][8] ? 1 : 2;
+    expect_register(REG_FRAMES_FAILED, failed, "after seven frames");
+
+    // IRQ_STATUS clear of failed against a failed event
+    // A failing frame sent at the schedule phase of the trial frames gives the axi edge at which irq rises
+    // with only failed enabled, which is the edge that sets done and failed. The frame is sent again with
+    // dropped set, and IRQ_STATUS is read and written with 7 at that edge. The read returns the status before
+    // the edge, the set of done and failed wins over the clear, and dropped clears as written.
+    find_case("noisy", noisy_first, noisy_frames, noisy_packet, noisy_count);
+    if (failing_packets(noisy_packet, 1) != 1)
+      bench_fail("noisy frame 0 converges in the vectors");
+    write_register(REG_CTRL, CTRL_THREE);
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    rises = irq_rises;
+    send_aligned(noisy_first, noisy_packet, 7, sequence_number);
+    if (sequence_first_cycle[sequence_number] % 8 != phase)
+      report_error($sformatf("failing reference frame started at phase %0d, the trial frames at %0d",
+                             sequence_first_cycle[sequence_number] % 8, phase));
+    first_edge = (sequence_first_cycle[sequence_number] + 1) / 2;
+    wait_irq_rises(rises + 1, "failed event of the failing reference frame");
+    offset = irq_rise_edge - first_edge;
+    $display("INFO irq of the failing reference frame rose at axi edge %0d, %0d after its first beat", irq_rise_edge,
+             offset);
+    wait_drained("the failing reference frame");
+    expect_register(REG_IRQ_STATUS, 32'h5, "the failing reference frame");
+    expect_register(REG_FRAMES_FAILED, failed + 1, "the failing reference frame");
+    write_register(REG_IRQ_STATUS, 32'h5);
+    void'(send_frame(first_frame + 2, 20, "short frame"));
+    wait_drained("the short frame");
+    axi_points(4);
+    expect_register(REG_IRQ_STATUS, 32'h2, "dropped alone, ahead of the clear of failed");
+    rises = irq_rises;
+    send_aligned(noisy_first, noisy_packet, 8, sequence_number);
+    first_edge = (sequence_first_cycle[sequence_number] + 1) / 2;
+    clear_edge = first_edge + offset;
+    axi_point();
+    while (axi_cycle + 2 < clear_edge && irq_rises == rises)
+      axi_point();
+    if (irq_rises != rises)
+      bench_fail("irq rose before the planned IRQ_STATUS clear of failed");
+    collide(REG_IRQ_STATUS, IRQ_MASK, 4'hF, RESP_OKAY, 32'h2, "IRQ_STATUS clear of failed at the edge that sets it");
+    if (write_accept_cycle != clear_edge)
+      report_error($sformatf("IRQ_STATUS clear of failed taken at axi edge %0d, planned for %0d", write_accept_cycle,
+                             clear_edge));
+    wait_cycles(40);
+    axi_points(1);
+    if (irq_rises == rises)
+      report_error($sformatf("the failed event was lost to the IRQ_STATUS clear at axi edge %0d", clear_edge));
+    else if (irq_rise_edge != clear_edge)
+      report_error($sformatf("irq rose at axi edge %0d with only failed enabled, %0d expected from the reference frame",
+                             irq_rise_edge, clear_edge));
+    expect_register(REG_IRQ_STATUS, 32'h5, "after the clear of all bits at the edge that sets done and failed");
+    if (irq !== 1'b1)
+      report_error("irq low after the clear of failed at the edge that sets it");
+    wait_drained("the failing frame against the clear");
+    expect_register(REG_FRAMES_DECODED, 32'h9, "after two failing frames");
+    expect_register(REG_FRAMES_FAILED, failed + 2, "after two failing frames");
+    expect_register(REG_FRAMES_DROPPED, 32'h2, "after two short frames");
+    collide_read_only(REG_FRAMES_FAILED, "FRAMES_FAILED collision");
+    write_register(REG_IRQ_STATUS, IRQ_MASK);
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    write_register(REG_CTRL, CTRL_DEFAULT);
   endtask
 
   // MAIN
@@ -1757,10 +2312,12 @@
     decision_ready_percent = 100;
     case (test_name)
       "reset_axi": needed = '{"noisy", "workload"};
-      "nonconverge": needed = '{"noisy", "extrinsic"};
+      "reset_core": needed = '{"workload", "noisy"};
+      "regs": needed = '{"workload", "noisy"};
+      "nonconverge": needed = '{"noisy", "extrinsic", "workload"};
       "fullscale": needed = '{"fullscale"};
       "duplicate": needed = '{"duplicate"};
-      "malformed": needed = '{"malformed"};
+      "malformed": needed = '{"malformed", "workload"};
       "partial": needed = '{"partial"};
       "saturate": needed = '{"saturate"};
       default: needed = '{"workload"};
