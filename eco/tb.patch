--- a/tb/kasungu_ate_tb.sv	2026-12-26 14:16:50.562908840 +0000
+++ b/tb/kasungu_ate_tb.sv	2026-12-26 14:16:50.579723002 +0000
@@ -95,6 +95,7 @@
   realtime pix_edge_time = -1.0, ring_edge_time = -1.0;
   bit pix_in_reset = 1;
   longint pix_release_cycle = -1;
+  longint pix_rise_cycle = -1;
   bit staged = 0;
   bit stage_valid[2], stage_user[2], stage_last[2];
   logic [24:0] stage_data[2];
@@ -121,7 +122,7 @@
       // The ring side sends its registers again once it sees the release,
       // long before the SRAM clear lets a frame start.
       if (model != null) begin
-        model.reset(pix_cycle);
+        model.reset(pix_cycle, pix_rise_cycle + (scan_mode ? FIRST_OPEN_EDGE_SCAN : FIRST_OPEN_EDGE));
         configuration_from_ring();
       end
     end
@@ -394,6 +395,9 @@
     #3;
   endtask
 
+  // Edge that took the third word of the last packet
+  realtime third_word_time;
+
   // One packet; returns the two data words that left the slice
   task automatic ring_packet(logic [15:0] header, logic [15:0] high, logic [15:0] low,
                              int gap, output logic [15:0] header_out, output logic [31:0] value);
@@ -403,6 +407,7 @@
     ring_word(0, high, second_cycle);
     if (gap > 0) ring_idle($urandom_range(0, gap));
     ring_word(0, low, third_cycle);
+    third_word_time = ring_edge_time + RING_PERIOD;
     ring_idle(2);
     @(negedge ring_clk);
     #1;
@@ -428,33 +433,90 @@
     ring_write(address, value, error_flag);
   endtask
 
-  // Read-back of one item, checked against the model
-  task automatic readback(logic [7:0] index, output logic [31:0] value);
+  // Last pix_clk edge at or before a time
+  function automatic longint pix_edge_before(realtime at);
+    return pix_cycle + longint'($floor((at - pix_edge_time) / pix_period));
+  endfunction
+
+  // Capture edge of a read-back whose index write was the last packet
+  // The ring side toggles its request one ring edge after the one that takes
+  // the third word, and the pixel side captures at the third pix_clk edge
+  // after the toggle.
+  function automatic longint capture_edge();
+    return pix_edge_before(third_word_time + RING_PERIOD) + 3;
+  endfunction
+
+  // Answer of a read-back that was just requested
+  // The item was captured no later than edge ready, the last pix_clk edge
+  // ahead of the status read that finds it ready.
+  task automatic readback_answer(logic [7:0] index, output logic [31:0] value, output bit item_error,
+                                 output longint ready);
     logic [31:0] status;
     bit error_flag;
-    longint sent = pix_cycle;
     int polls = 0;
-    write_register(8'h05, {24'h0, index});
     do begin
+      ready = pix_edge_before(ring_edge_time + 2 * RING_PERIOD);
       ring_read(8'h07, status, error_flag);
       polls++;
     end while (status[2] && polls < 6);
+    item_error = status[1];
     if (status[2] || !status[0]) begin
       fail($sformatf("read-back of item %h not ready, status %h", index, status));
       value = 0;
+      ready = pix_cycle;
       return;
     end
     ring.readback_done();
     ring_read(8'h06, value, error_flag);
-    if (!model.item_ok(index, value, status[1], pix_cycle)) begin
+    ring.rb_data = value;
+    ring.rb_data_known = 1;
+  endtask
+
+  // Read-back server
+  // Every read-back runs in this one process. The simulator copies a task
+  // into each place that calls it, and the ring tasks behind a read-back are
+  // long, so this keeps the bench quick to build.
+  bit readback_requested = 0;
+  logic [7:0] served_index;
+  logic [31:0] served_value;
+  bit served_error;
+  longint served_first, served_last;
+  longint exact_count_reads = 0, count_reads = 0;
+
+  // The item is captured at an edge from served_first to served_last. A
+  // fresh request is captured exactly at its capture edge unless a fold may
+  // hold it there. A write while a read-back is busy restarts it, and its
+  // capture then waits for the older answer.
+  initial forever begin
+    bit restart;
+    wait (readback_requested);
+    restart = ring.busy;
+    served_first = pix_cycle + 1;
+    write_register(8'h05, {24'h0, served_index});
+    if (!restart) served_first = capture_edge();
+    readback_answer(served_index, served_value, served_error, served_last);
+    model.advance(pix_cycle);
+    if (!restart && !model.capture_may_wait(served_first)) served_last = served_first;
+    if (served_index >= 'h67 && served_index <= 'h69) begin
+      count_reads++;
+      if (served_first == served_last) exact_count_reads++;
+    end
+    readback_requested = 0;
+  end
+
+  // Read-back of one item, checked against the model
+  task automatic readback(logic [7:0] index, output logic [31:0] value);
+    served_index = index;
+    readback_requested = 1;
+    wait (!readback_requested);
+    value = served_value;
+    if (!model.item_ok(index, value, served_error, served_first, served_last, pix_cycle)) begin
       longint want;
       bit want_error;
       model.item(index, want, want_error);
-      fail($sformatf("item %h read %h error %b expected %h error %b", index, value, status[1],
+      fail($sformatf("item %h read %h error %b expected %h error %b", index, value, served_error,
                      want, want_error));
     end
-    ring.rb_data = value;
-    ring.rb_data_known = 1;
     items_checked++;
   endtask
 
@@ -466,7 +528,24 @@
       readback(8'h20 + s, value);
       readback(8'h40 + s, value);
     end
-    for (int index = 'h60; index <= 'h66; index++) readback(index, value);
+    for (int index = 'h60; index <= 'h69; index++) readback(index, value);
+  endtask
+
+  task automatic check_counts();
+    logic [31:0] value;
+    for (int index = 'h67; index <= 'h69; index++) readback(index, value);
+  endtask
+
+  // Counts of the last frame against the numbers the stimulus was built with
+  task automatic expect_counts(longint count0, longint count1, longint frames);
+    logic [31:0] value[3];
+    longint want[3];
+    want = '{count0 > 'hFFFF ? 'hFFFF : count0, count1 > 'hFFFF ? 'hFFFF : count1, frames};
+    for (int i = 0; i < 3; i++) begin
+      readback(8'h67 + i, value[i]);
+      if (value[i] != want[i])
+        fail($sformatf("item %h read %0d, the stimulus gives %0d", 'h67 + i, value[i], want[i]));
+    end
   endtask
 
   // Fit results and timing are settled
@@ -558,12 +637,17 @@
     if (ring_in_reset || !ring_rst_n) ring.pixel_reset_uncertain = 1;
     else ring.ring_status[0] = 1;
     if (ring.busy) ring.final_error = 1;
-    model.reset(pix_cycle);
+    model.reset(pix_cycle, pix_cycle + FIRST_OPEN_EDGE);
     configuration_writes.delete();
   endtask
 
+  // The release keeps 0.1 ns clear of a pix_clk edge, so that the edges after
+  // it are counted without a race.
   task automatic pixel_reset_release();
+    realtime phase = $realtime - pix_edge_time;
+    if (phase < 0.1 || phase > pix_period - 0.1) #0.2;
     pix_rst_n = 1;
+    pix_rise_cycle = pix_cycle;
     pix_release_cycle = pix_cycle + 2;
   endtask
 
@@ -594,6 +678,7 @@
     @(posedge pix_clk);
     #0.5;
     pix_rst_n = 1;
+    pix_rise_cycle = pix_cycle;
     pix_release_cycle = pix_cycle;
     #1.5;
   endtask
@@ -727,6 +812,8 @@
     logic [31:0] value;
     bit traffic_done = 0;
     real per_cycle;
+    int unsigned frames_read = 0;
+    int reads = 0;
     randomize_profiles();
     configure(16'h0900 + $urandom_range(0, 255), 16'h2000, 16, $urandom_range(0, segments * 16 - 1));
     idle(20);
@@ -738,8 +825,22 @@
         idle(10);
         traffic_done = 1;
       end
-      while (!traffic_done) poll_sequence();
+      while (!traffic_done) begin
+        poll_sequence();
+        if (model.frame_sequence != frames_read && pix_cycle > model.last_change()) begin
+          frames_read = model.frame_sequence;
+          reads++;
+          check_counts();
+        end
+      end
     join
+    if (model.frame_sequence != frames_read) begin
+      while (pix_cycle <= model.last_change()) idle(1);
+      reads++;
+      check_counts();
+    end
+    if (model.frame_sequence != 5 || reads != 5)
+      fail($sformatf("counts read after %0d of %0d frames", reads, model.frame_sequence));
     per_cycle = real'(flag_beats) / real'(last_flag_cycle - first_flag_cycle + 1);
     // the last fit waits for a frame start that never comes
     while (model.running != null && !model.running.waits_for_older) poll_sequence();
@@ -770,6 +871,7 @@
       idle(10000);
     end
     check_results();
+    known_counts();
   endtask
 
   task automatic test_gaps();
@@ -859,6 +961,7 @@
       idle(10000);
       check_results();
     end
+    count_capture_sweep();
   endtask
 
   task automatic pixel_reset_pulse(int ring_cycles);
@@ -951,6 +1054,7 @@
     frame(32, 5, 24);
     idle(10000);
     check_results();
+    count_resets();
   endtask
 
   task automatic test_reset_ring();
@@ -1000,6 +1104,7 @@
     check_results();
 
     capture_sweep();
+    counts_across_ring_reset();
   endtask
 
   // Ring reset around a configuration capture
@@ -1235,6 +1340,9 @@
       idle(10000);
     end
     check_results();
+
+    // first edge at which a tuser beat opens a frame in scan mode
+    for (int opens = 0; opens < 2; opens++) open_trial(FIRST_OPEN_EDGE_SCAN - 1 + opens, opens);
   endtask
 
   task automatic test_errors();
@@ -1292,6 +1400,7 @@
     frame(32, 520, 0);
     idle(10000);
     check_results();
+    count_errors();
   endtask
 
   task automatic test_ring();
@@ -1354,6 +1463,9 @@
     check_results();
     readback(8'h1F, value);
     readback(8'h67, value);
+    readback(8'h68, value);
+    readback(8'h69, value);
+    readback(8'h6A, value);
     readback(8'h80, value);
     readback(8'h00 + segments, value);
     readback(8'h40 + segments, value);
@@ -1438,6 +1550,449 @@
     end
   endtask
 
+  // Flag counts
+
+  // Flag of a pixel under the set that a beat sent now would meet
+  // A frame start applies the waiting set when it is the second start since
+  // the frame end of its fit, and the tuser beat itself already uses it.
+  function automatic bit flag_under(logic [24:0] pixel, bit at_start);
+    int segment = pixel[24:21];
+    longint a, b;
+    bit flag;
+    logic [15:0] margin;
+    if (segment >= segments) return 0;
+    a = model.active_a[segment];
+    b = model.active_b[segment];
+    if (at_start && model.unapplied != null && model.unapplied.starts >= 1) begin
+      a = model.next_a[segment];
+      b = model.next_b[segment];
+    end
+    threshold(a, b, pixel, flag, margin);
+    return flag;
+  endfunction
+
+  task automatic pick_pixel(bit flagged, bit at_start, output logic [24:0] pixel);
+    for (int attempt = 0; attempt < 4000; attempt++) begin
+      int magnitude = flagged ? $urandom_range(400, 511) : $urandom_range(0, 3);
+      pixel = pack_pixel($urandom_range(0, segments - 1), clamp_difference(magnitude),
+                         $urandom_range(0, 1023));
+      if (flag_under(pixel, at_start) == flagged) return;
+    end
+    if (flagged) fail("no pixel is flagged under the coefficient set");
+    else fail("every pixel is flagged under the coefficient set");
+  endtask
+
+  // Whether beat index of total carries one of wanted flags, evenly spread
+  function automatic bit spread(longint index, longint wanted, longint total);
+    return index * wanted % total < wanted;
+  endfunction
+
+  // One frame of aligned lanes with exactly count0 and count1 flagged beats
+  // Some unflagged lane 1 beats carry a bad segment and full magnitude.
+  task automatic counted_frame(int lines, int beats, int count0, int count1);
+    int total = lines * beats;
+    for (int line = 0; line < lines; line++)
+      for (int column = 0; column < beats; column++) begin
+        int index = line * beats + column;
+        bit user = index == 0;
+        bit last = column == beats - 1;
+        bit flagged1 = spread(index, count1, total);
+        logic [24:0] pixel0, pixel1;
+        pick_pixel(spread(index, count0, total), user, pixel0);
+        if (!flagged1 && index % 7 == 3 && segments < 16)
+          pixel1 = pack_pixel($urandom_range(segments, 15), -1024, $urandom_range(0, 1023));
+        else
+          pick_pixel(flagged1, user, pixel1);
+        beat(1, pixel0, user, last, 1, pixel1, user, last);
+      end
+  endtask
+
+  // Flagged beats on both lanes outside any frame
+  task automatic outside_beats(int count);
+    logic [24:0] pixel0, pixel1;
+    for (int i = 0; i < count; i++) begin
+      pick_pixel(1, 0, pixel0);
+      pick_pixel(1, 0, pixel1);
+      beat(1, pixel0, 0, i % 2, 1, pixel1, 0, i % 2);
+    end
+  endtask
+
+  // Counts read once the frame end has passed, while the next frame runs
+  task automatic expect_counts_after_change(longint count0, longint count1, longint frames);
+    while (model.frame_sequence != frames) idle(1);
+    while (pix_cycle <= model.last_change()) idle(1);
+    expect_counts(count0, count1, frames);
+    if (model.frame_sequence != frames) fail("the next frame ended before the counts were read");
+  endtask
+
+  // Running fit folded and its clear over
+  task automatic settle_engine();
+    idle(20);
+    while (model.running != null && !model.running.waits_for_older) poll_sequence();
+    idle(CLEAR_MAX);
+  endtask
+
+  // Engine idle with no fit waiting, so the next frame end starts a fit
+  task automatic make_engine_idle();
+    for (int round = 0; round < 2; round++) begin
+      settle_engine();
+      if (model.running == null) return;
+
+      // A waiting fit resumes at the next frame start, which must not come
+      // while the model cannot tell whether the fit has reached its wait.
+      if (pix_cycle + 40 >= model.running.frame_end + model.segments * 16 * 8)
+        while (pix_cycle < model.running.frame_end + COMPUTE_MAX) idle(100);
+      frame(32, 1, 0);
+    end
+    fail("the fit engine does not settle");
+  endtask
+
+  // A set that flags segment 0 from magnitude 9 on
+  // Every later fit keeps it, because no bin reaches the minimum count.
+  task automatic train_flags();
+    configure(16'h0100, 16'h2000, 1, 0);
+    make_engine_idle();
+    for (int line = 0; line < 32; line++)
+      for (int bin = 0; bin < 16; bin++)
+        beat(1, bin_pixel(bin, 8), line == 0 && bin == 0, bin == 15,
+             1, bin_pixel(bin, -8), line == 0 && bin == 0, bin == 15);
+    configure(16'h0100, 16'h2000, 16'hFFFF, 0);
+    for (int f = 0; f < 2; f++) begin
+      make_engine_idle();
+      frame(32, 1, 0);
+    end
+    make_engine_idle();
+  endtask
+
+  // Known counts, back-to-back frames, saturation and an overrun
+  task automatic known_counts();
+    longint frames;
+    int overruns;
+    train_flags();
+    frames = model.frame_sequence;
+    overruns = model.overruns;
+    outside_beats(6);
+    check_counts();
+
+    // two frames back to back, the first read while the second runs
+    fork
+      begin
+        counted_frame(32, 20, 213, 77);
+        counted_frame(32, 30, 5, 700);
+      end
+      expect_counts_after_change(213, 77, frames + 1);
+    join
+    idle(20);
+    expect_counts(5, 700, frames + 2);
+    idle(10000);
+
+    // Both lanes saturate, lane 1 by a single beat. The frame after it
+    // starts back to back and ends inside the fit.
+    fork
+      begin
+        counted_frame(32, 2100, 32 * 2100, 65536);
+        counted_frame(32, 25, 3, 0);
+      end
+      expect_counts_after_change(32 * 2100, 65536, frames + 3);
+    join
+    idle(20);
+    expect_counts(3, 0, frames + 4);
+    if (model.overruns != overruns + 2) fail("the second frame of each pair did not overrun");
+    outside_beats(4);
+    idle(10000);
+    check_results();
+  endtask
+
+  // Short frame, beats outside frames, misaligned lanes and an overrun
+  task automatic count_errors();
+    longint frames, dropped[2];
+    int short_frames, overruns, count0, count1;
+    logic [24:0] pixel0, pixel1;
+    train_flags();
+    frames = model.frame_sequence;
+    outside_beats(5);
+    check_counts();
+
+    // a frame cut short after ten lines
+    dropped = model.dropped_count;
+    short_frames = model.short_frames;
+    counted_frame(10, 8, 40, 30);
+    idle(30);
+    check_counts();
+    counted_frame(32, 6, 50, 9);
+    idle(20);
+    expect_counts(50, 9, frames + 1);
+    if (model.short_frames != short_frames + 1 || model.dropped_count[0] != dropped[0] + 40 ||
+        model.dropped_count[1] != dropped[1] + 30)
+      fail("the short frame did not drop its counts");
+
+    // Lane 1 beats alone, markers that differ between the lanes, and a lane 0
+    // beat alone. A lone lane 1 beat belongs when a frame is open.
+    make_engine_idle();
+    frames = model.frame_sequence;
+    count0 = 0;
+    count1 = 0;
+    pick_pixel(1, 0, pixel1);
+    beat(0, 0, 0, 0, 1, pixel1, 1, 1);
+    for (int line = 0; line < 32; line++) begin
+      for (int column = 0; column < 4; column++) begin
+        bit flagged0 = (line + column) % 3 != 1;
+        bit flagged1 = (line * 4 + column) % 5 != 2;
+        bit valid1 = !(line == 5 && column == 1);
+        bit user0 = line == 0 && column == 0;
+        bit user1 = line == 3 && column == 2;
+        bit last1 = line == 8 ? 0 : column == 3 || (line == 9 && column == 1);
+        pick_pixel(flagged0, user0, pixel0);
+        pick_pixel(flagged1, user0, pixel1);
+        beat(1, pixel0, user0, column == 3, valid1, pixel1, user1, last1);
+        count0 += flagged0;
+        count1 += valid1 && flagged1;
+      end
+      pick_pixel(1, 0, pixel1);
+      beat(0, 0, 0, 0, 1, pixel1, line == 12, line % 2);
+      if (line < 31) count1++;
+    end
+    idle(20);
+    expect_counts(count0, count1, frames + 1);
+
+    // second frame of a pair ends inside the first one's fit
+    make_engine_idle();
+    frames = model.frame_sequence;
+    overruns = model.overruns;
+    counted_frame(32, 2, 20, 40);
+    counted_frame(32, 3, 60, 1);
+    idle(20);
+    expect_counts(60, 1, frames + 2);
+    if (model.overruns != overruns + 1) fail("the second frame did not overrun");
+    idle(10000);
+    check_results();
+  endtask
+
+  // Pixel reset, then a frame of one-beat lines whose tuser beat is taken at
+  // the given edge after pix_rst_n rises
+  // The front end (outside_frame) and the counter (frame_sequence) must both
+  // open the frame exactly when opens is set.
+  task automatic open_trial(int taken_edge, bit opens);
+    logic [31:0] status, frames;
+    pixel_reset_assert();
+    #(4 * RING_PERIOD + 1.0);
+    if (scan_mode) pixel_reset_release_scan();
+    else pixel_reset_release();
+    fork
+      pixel_reset_settle();
+      begin
+        while (pix_in_reset) idle(1);
+        while (pix_cycle < pix_rise_cycle + taken_edge - 2) idle(1);
+        for (int line = 0; line < 32; line++)
+          beat(1, random_pixel(), line == 0, 1, 1, random_pixel(), line == 0, 1);
+      end
+    join
+    idle(20);
+    readback(8'h66, status);
+    readback(8'h69, frames);
+    $display("tuser beat at edge %0d after the reset: outside_frame %b, frame_sequence %0d", taken_edge,
+             status[4], frames);
+    if (status[4] == opens || frames != 32'(opens))
+      fail($sformatf("a tuser beat at edge %0d after the reset must %sopen a frame", taken_edge,
+                     opens ? "" : "not "));
+  endtask
+
+  // Pixel reset in a frame, starts during the SRAM clear and at its end
+  task automatic count_resets();
+    logic [31:0] value, frames_before;
+    bit error_flag;
+    train_flags();
+    counted_frame(32, 5, 90, 17);
+    idle(20);
+    expect_counts(90, 17, model.frame_sequence);
+
+    // a reader clears pixel_reset_seen and reads frame_sequence
+    write_register(8'h08, 32'h1);
+    readback(8'h69, frames_before);
+
+    // reset twelve lines into a frame
+    counted_frame(12, 5, 40, 40);
+    if (model.running_count[0] != 40 || model.running_count[1] != 40)
+      fail("the open frame holds no flagged beats");
+    pixel_reset_pulse(4);
+
+    // A start in the clear opens no frame, and 40 lines after it end none,
+    // nor do they close the frame that the reset cut.
+    fork
+      pixel_reset_settle();
+      begin
+        while (pix_in_reset) idle(1);
+        idle(100);
+        for (int line = 0; line < 40; line++) begin
+          beat(1, random_pixel(), line == 0, 1, 1, random_pixel(), line == 0, 1);
+          idle(7);
+        end
+      end
+    join
+    expect_counts(0, 0, 0);
+    check_status();
+
+    // As many frames again, so that the reader finds frame_sequence unchanged
+    // around counts of another frame. Only pixel_reset_seen shows the reset.
+    for (int f = 0; f < frames_before; f++) frame(32, 1, 0);
+    idle(20);
+    expect_counts(0, 0, frames_before);
+    ring_read(8'h08, value, error_flag);
+    if (!value[0]) fail("pixel_reset_seen clear after a pixel reset between two reads");
+
+    // first edge at which a tuser beat opens a frame
+    for (int opens = 0; opens < 2; opens++) open_trial(FIRST_OPEN_EDGE - 1 + opens, opens);
+    settle_fit();
+  endtask
+
+  // Ring resets leave the items as they are
+  task automatic counts_across_ring_reset();
+    longint frames;
+    train_flags();
+    frames = model.frame_sequence;
+    counted_frame(32, 6, 70, 33);
+    idle(20);
+    expect_counts(70, 33, frames + 1);
+    ring_reset_pulse(4);
+    ring_idle(4);
+    expect_counts(70, 33, frames + 1);
+
+    // a ring reset in the middle of a frame
+    make_engine_idle();
+    frames = model.frame_sequence;
+    fork
+      counted_frame(32, 30, 11, 150);
+      begin
+        idle(300);
+        ring_reset_pulse(4);
+      end
+    join
+    ring_idle(4);
+    expect_counts(11, 150, frames + 1);
+    idle(10000);
+    check_results();
+  endtask
+
+  // Read-back of the count items across their change
+
+  // One frame of one-beat lines whose items change offset edges after the
+  // capture edge of a read-back of item index
+  // The frame's first beat has tuser and tlast, so the frame ends at its 32nd
+  // beat. With cut_short, a frame of 31 lines comes first and the tuser beat
+  // cuts it short, and the items are read right after that beat. Trials share
+  // one fit: the first frame end of a burst starts it and the others end
+  // while it runs, ahead of its fold.
+  task automatic capture_trial(int index, int offset, bit cut_short, output bit updated);
+    logic [31:0] value;
+    logic [24:0] pixel0, pixel1;
+    longint count[2], capture, change, last_beat, ready, old_value, new_value, want;
+    int unsigned frames;
+    int short_frames;
+    realtime third_time;
+    bit item_error;
+    if (model.running != null) begin
+      if (pix_cycle + (cut_short ? 700 : 250) >= model.running.ready_low - FOLD_MAX) make_engine_idle();
+    end
+    frames = model.frame_sequence;
+    short_frames = model.short_frames;
+
+    // counts that differ from the published ones
+    for (int lane = 0; lane < 2; lane++)
+      do count[lane] = $urandom_range(1, 32); while (count[lane] == model.flag_count[lane]);
+
+    // every beat flagged in the frame that is cut short
+    if (cut_short)
+      for (int line = 0; line < 31; line++) begin
+        pick_pixel(1, line == 0, pixel0);
+        pick_pixel(1, line == 0, pixel1);
+        beat(1, pixel0, line == 0, 1, 1, pixel1, line == 0, 1);
+      end
+
+    // all but the last beat
+    for (int line = 0; line < 31; line++) begin
+      pick_pixel(spread(line, count[0], 32), line == 0, pixel0);
+      pick_pixel(spread(line, count[1], 32), line == 0, pixel1);
+      beat(1, pixel0, line == 0, 1, 1, pixel1, line == 0, 1);
+      if (cut_short && line == 0) begin
+        idle(10);
+        for (int i = 'h67; i <= 'h69; i++) readback(i, value);
+        if (model.frame_sequence != frames || model.short_frames != short_frames + 1)
+          fail("the cut frame was not dropped");
+      end
+    end
+
+    // the write's third word is taken at the fourth ring edge from this one
+    @(posedge ring_clk);
+    #3;
+    third_time = ring_edge_time + 4 * RING_PERIOD;
+    capture = pix_edge_before(third_time + RING_PERIOD) + 3;
+    change = capture + offset;
+    last_beat = change - 9;
+    if (last_beat <= pix_cycle + 1) fail("capture trial out of reach");
+    fork
+      write_register(8'h05, index);
+      begin
+        while (pix_cycle < last_beat - 1) idle(1);
+        pick_pixel(spread(31, count[0], 32), 0, pixel0);
+        pick_pixel(spread(31, count[1], 32), 0, pixel1);
+        beat(1, pixel0, 0, 1, 1, pixel1, 0, 1);
+      end
+    join
+    if (capture_edge() != capture) fail("capture trial write off its ring edge");
+    readback_answer(index, value, item_error, ready);
+
+    old_value = model.count_at(index, change);
+    new_value = model.count_at(index, change + 1);
+    if (model.last_change() != change || model.frame_sequence != frames + 1 || old_value == new_value)
+      fail("capture trial frame missed its end");
+    if (model.capture_may_wait(capture)) fail("capture trial inside a fold");
+    want = model.count_at(index, capture);
+    if (item_error || value != want)
+      fail($sformatf("item %h captured at edge %0d read %0d, expected %0d (change at %0d from %0d to %0d)",
+                     index, capture, value, want, change, old_value, new_value));
+    updated = value == new_value;
+    items_checked++;
+    exact_count_reads++;
+    count_reads++;
+    if (debug)
+      $display("item %h captured at edge %0d, change at %0d: %0d", index, capture, change, value);
+  endtask
+
+  // Changes at the capture edge and around it, then after cut frames
+  task automatic count_capture_sweep();
+    bit seen[3][2];
+    bit updated;
+    int reads[2] = '{0, 0};
+    int trial_index[$], trial_offset[$];
+    bit trial_cut[$];
+    for (int offset = 1; offset >= -2; offset--)
+      for (int index = 'h67; index <= 'h69; index++) begin
+        trial_index.push_back(index);
+        trial_offset.push_back(offset);
+        trial_cut.push_back(0);
+      end
+    trial_index = {trial_index, 'h67, 'h68, 'h69, 'h69};
+    trial_offset = {trial_offset, -1, -1, 0, -1};
+    trial_cut = {trial_cut, 1'b1, 1'b1, 1'b1, 1'b1};
+
+    train_flags();
+    foreach (seen[i, j]) seen[i][j] = 0;
+    foreach (trial_index[i]) begin
+      capture_trial(trial_index[i], trial_offset[i], trial_cut[i], updated);
+      if (updated != (trial_offset[i] < 0))
+        fail($sformatf("item %h read the %s value with its change %0d edges after the capture",
+                       trial_index[i], updated ? "new" : "old", trial_offset[i]));
+      seen[trial_index[i] - 'h67][updated] = 1;
+      reads[updated]++;
+    end
+    for (int i = 0; i < 3; i++)
+      if (!seen[i][0] || !seen[i][1])
+        fail($sformatf("item %h was not seen both before and after its change", 'h67 + i));
+    $display("count capture sweep: %0d reads of old values, %0d of new ones", reads[0], reads[1]);
+    make_engine_idle();
+    check_results();
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -1473,6 +2028,7 @@
     if (model.errors != 0) errors += model.errors;
     $display("checked %0d flag beats (%0d flagged), %0d held flag cycles, %0d ring words, %0d items, %0d fits",
              flag_beats, flagged_beats, held_cycles, ring_words, items_checked, model.fit_sequence);
+    $display("count items: %0d of %0d reads checked at their capture edge", exact_count_reads, count_reads);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
--- a/tb/kasungu_model.sv	2026-12-26 14:16:50.563343985 +0000
+++ b/tb/kasungu_model.sv	2026-12-26 14:16:50.579624165 +0000
@@ -9,8 +9,10 @@
   localparam longint FOLD_MAX = 200;
   localparam longint CLEAR_MIN = 256;
   localparam longint CLEAR_MAX = 420;
-  localparam longint SRAM_CLEAR_MIN = 256;
-  localparam longint SRAM_CLEAR_MAX = 300;
+  // First pix_clk edge after pix_rst_n rises that lets a tuser beat open a
+  // frame, without and with scan_mode
+  localparam longint FIRST_OPEN_EDGE = 258;
+  localparam longint FIRST_OPEN_EDGE_SCAN = 256;
 
   function automatic longint saturate(longint value, int bits);
     longint high = (64'sd1 <<< (bits - 1)) - 1;
@@ -127,6 +129,12 @@
     end
   endfunction
 
+  // Flag counts and frame_sequence from one edge on
+  typedef struct {
+    longint cycle;
+    longint value[3];
+  } published_t;
+
   class fit_record;
     longint frame_end;
     longint sample_edge;
@@ -159,7 +167,7 @@
     bit in_frame;
     int line_count;
     bit [6:0] status;
-    longint sram_ready_low, sram_ready_high;
+    longint open_edge;
 
     longint next_a[16], next_b[16], active_a[16], active_b[16];
 
@@ -175,10 +183,21 @@
     bit possibly_ready;
     bit possibly_waiting;
 
+    // Flag counts
+    longint running_count[2];
+    longint flag_count[2];
+    int unsigned frame_sequence;
+    published_t published[$];
+    longint dropped_count[2];
+    int short_frames, overruns;
+
+    // Edges at which a fold may hold a read-back capture
+    longint fold_first[$], fold_last[$];
+
     function new(int segments);
       this.segments = segments;
       errors = 0;
-      reset(0);
+      reset(0, FIRST_OPEN_EDGE);
     endfunction
 
     function void complain(string text);
@@ -187,8 +206,8 @@
       $display("MODEL ERROR %s", text);
     endfunction
 
-    // Pixel reset released at cycle now
-    function void reset(longint now);
+    // Pixel reset released at cycle now, frames open from edge first_open on
+    function void reset(longint now, longint first_open);
       foreach (count[lane, bank, address]) begin
         count[lane][bank][address] = 0;
         sum[lane][bank][address] = 0;
@@ -198,8 +217,14 @@
       in_frame = 0;
       line_count = 0;
       status = 0;
-      sram_ready_low = now + SRAM_CLEAR_MIN;
-      sram_ready_high = now + SRAM_CLEAR_MAX;
+      open_edge = first_open;
+      fold_first.delete();
+      fold_last.delete();
+      running_count = '{0, 0};
+      flag_count = '{0, 0};
+      frame_sequence = 0;
+      published.delete();
+      published.push_back('{cycle: now, value: '{0, 0, 0}});
       for (int s = 0; s < 16; s++) begin
         next_a[s] = A_RESET;
         next_b[s] = 0;
@@ -253,6 +278,8 @@
       if (cycles_last_low > cycles_max_low) cycles_max_low = cycles_last_low;
       if (cycles_last_high > cycles_max_high) cycles_max_high = cycles_last_high;
       if (fit.waited) status[6] = 1;
+      fold_first.push_back(fit.ready_low - FOLD_MAX);
+      fold_last.push_back(fit.ready_high + 4);
       idle_low = fit.ready_low + CLEAR_MIN;
       idle_high = fit.ready_high + CLEAR_MAX;
       unapplied = fit;
@@ -395,13 +422,16 @@
       belongs[0] = 0;
       if (valid[0]) begin
         if (tuser[0]) begin
-          if (in_frame) status[3] = 1;
+          if (in_frame) begin
+            status[3] = 1;
+            short_frames++;
+            for (int lane = 0; lane < 2; lane++) dropped_count[lane] += running_count[lane];
+          end
           frame_start(now);
-          if (now >= sram_ready_high) begin
+          if (now + 1 >= open_edge) begin
             in_frame = 1;
             line_count = 0;
-          end else if (now >= sram_ready_low) begin
-            complain($sformatf("frame start at cycle %0d during the SRAM clear", now));
+            running_count = '{0, 0};
           end else begin
             in_frame = 0;
           end
@@ -444,10 +474,22 @@
           threshold(active_a[segment], active_b[segment], tdata[lane], flag[lane], margin[lane]);
       end
 
+      // flagged beats of the open frame, saturating
+      for (int lane = 0; lane < 2; lane++)
+        if (valid[lane] && belongs[lane] && flag[lane] && running_count[lane] < 'hFFFF)
+          running_count[lane]++;
+
       // frame end
+      // The three items change at the eighth edge after the one that takes the
+      // last beat, and that beat is taken at edge now + 1.
       if (frame_end) begin
+        flag_count = running_count;
+        frame_sequence++;
+        published.push_back('{cycle: now + 9,
+                              value: '{flag_count[0], flag_count[1], longint'(frame_sequence)}});
         if (engine_busy(now)) begin
           status[2] = 1;
+          overruns++;
         end else begin
           int closed = open_bank;
           open_bank ^= 1;
@@ -479,19 +521,56 @@
           'h64: value = cycles_last_low;
           'h65: value = cycles_max_low;
           'h66: value = status;
+          'h67: value = flag_count[0];
+          'h68: value = flag_count[1];
+          'h69: value = frame_sequence;
           default: error_flag = 1;
         endcase
       end
       value = value & 64'hFFFF_FFFF;
     endfunction
 
-    // Check a read-back answer captured near cycle now
-    function bit item_ok(int index, longint value, bit error_flag, longint now);
+    // Published item of a capture at an edge, which still sees a change on that edge
+    function longint count_at(int index, longint capture);
+      longint value = published[0].value[index - 'h67];
+      foreach (published[i])
+        if (published[i].cycle < capture) value = published[i].value[index - 'h67];
+      return value;
+    endfunction
+
+    // A capture at any edge from first to last may return the value
+    function bit count_ok(int index, longint value, longint first, longint last);
+      if (value == count_at(index, first)) return 1;
+      foreach (published[i])
+        if (published[i].cycle >= first && published[i].cycle < last &&
+            value == published[i].value[index - 'h67])
+          return 1;
+      return 0;
+    endfunction
+
+    // Edge of the latest change of the three items
+    function longint last_change();
+      return published[$].cycle;
+    endfunction
+
+    // Whether a fold may hold a capture due at an edge
+    function bit capture_may_wait(longint capture);
+      foreach (fold_first[i])
+        if (capture >= fold_first[i] && capture <= fold_last[i]) return 1;
+      if (running == null || running.waits_for_older) return 0;
+      return capture >= running.ready_low - FOLD_MAX;
+    endfunction
+
+    // Check a read-back answer read at edge now, whose item was captured at an
+    // edge from first to last
+    function bit item_ok(int index, longint value, bit error_flag, longint first, longint last,
+                         longint now);
       longint expected;
       bit expected_error;
       advance(now);
       item(index, expected, expected_error);
       if (error_flag != expected_error) return 0;
+      if (index >= 'h67 && index <= 'h69) return count_ok(index, value, first, last);
       if (index == 'h64) return value >= cycles_last_low && value <= cycles_last_high;
       if (index == 'h65) return value >= cycles_max_low && value <= cycles_max_high;
       if (value == expected) return 1;
