diff --git a/model/mlsd_model.py b/model/mlsd_model.py
index cbbcf77..5b9a213 100644
--- a/model/mlsd_model.py
+++ b/model/mlsd_model.py
@@ -151,6 +151,33 @@ def estimate(words, h_first):
     return result
 
 
+# antenna quality
+
+def log_code(value):
+    length = value.bit_length()
+    if length == 0:
+        return 0
+    if length < 4:
+        below = (value << (4 - length)) & 7
+    else:
+        below = (value >> (length - 4)) & 7
+    return (length << 3) | below
+
+
+def gain_magnitude(gain):
+    smaller, larger = sorted((abs(gain[0]), abs(gain[1])))
+    return larger + (smaller >> 1)
+
+
+# QFRAME, SIGNAL0, SIGNAL1, NOISE0 and NOISE1 once the estimate of frame `number` has completed
+def quality_registers(result, number):
+    return [0x80 | (number % 128),
+            log_code(gain_magnitude(result.h[0])),
+            log_code(gain_magnitude(result.h[1])),
+            log_code(result.R[0]),
+            log_code(result.R[1])]
+
+
 # combiner
 
 class BlockResult:
@@ -354,6 +381,7 @@ class Segment:
     def __init__(self):
         self.frames = []
         self.blocks = []
+        self.estimated = []
         self.counters = {"BLOCKS": 0, "DROPPED": 0, "ALONE": 0, "LONG": 0}
         self.reset_time = None
 
@@ -486,6 +514,7 @@ class Core:
 
         new = Frame()
         new.number = self.count % 16
+        new.quality_number = self.count % 128
         new.settings = settings_fields(self.held[CONTROL], self.held[SCALE])
         new.slot = self.slot
         new.buffer = self.buffer
@@ -506,6 +535,9 @@ class Core:
     def pilot_done(self, time):
         frame = self.frame
         frame.estimate = estimate(frame.words, frame.settings["h_first"])
+        frame.estimate_time = time
+        frame.quality = quality_registers(frame.estimate, frame.quality_number)
+        self.segment.estimated.append(frame)
         if self.pending is not None:
             self.dispatch(self.pending, frame, time + ESTIMATE_CYCLES)
             self.pending = None
@@ -614,6 +646,20 @@ def expected_texts(core):
             "expected_status.txt": "\n".join(status) + "\n"}
 
 
+# one line per completed estimate: the segment, then QFRAME, SIGNAL0, SIGNAL1, NOISE0 and NOISE1 in hex
+def quality_texts(core):
+    lines = []
+    for index, segment in enumerate(core.segments):
+        reset = segment.reset_time
+        for frame in segment.estimated:
+            done = frame.estimate_time + ESTIMATE_CYCLES + RESET_MARGIN_CYCLES
+            if reset is not None and frame.estimate_time <= reset < done:
+                raise StimulusError(f"frame {frame.quality_number} (line {frame.line}): the core reset may meet "
+                                    f"its estimate")
+            lines.append(f"{index} " + " ".join(f"{value:02x}" for value in frame.quality))
+    return "\n".join(lines) + "\n" if lines else ""
+
+
 # debug dumps
 
 def pairs(values):
@@ -704,6 +750,7 @@ def main():
     parser = argparse.ArgumentParser(description="bit-exact reference model of mlsd")
     parser.add_argument("--case", required=True, help="case folder holding stimulus.txt and expected_*.txt")
     parser.add_argument("--debug", help="folder for per-frame, per-block and per-step dumps")
+    parser.add_argument("--quality", help="file for the quality registers after every estimate")
     arguments = parser.parse_args()
     try:
         lines = (pathlib.Path(arguments.case) / "stimulus.txt").read_text().splitlines()
@@ -713,7 +760,16 @@ def main():
         return 1
     if arguments.debug:
         write_debug(core, arguments.debug)
-    if not compare(arguments.case, expected_texts(core)):
+    texts = expected_texts(core)
+    try:
+        if arguments.quality:
+            pathlib.Path(arguments.quality).write_text(quality_texts(core))
+        if (pathlib.Path(arguments.case) / "expected_quality.txt").exists():
+            texts["expected_quality.txt"] = quality_texts(core)
+    except StimulusError as error:
+        print(f"{arguments.case}: {error}")
+        return 1
+    if not compare(arguments.case, texts):
         print(f"FAIL {arguments.case}")
         return 1
     print(f"PASS {arguments.case}")
diff --git a/rtl/cfg_sync.sv b/rtl/cfg_sync.sv
index 07836c0..e99b119 100644
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -13,13 +13,24 @@ module cfg_sync (
   input  logic       count_alone,
   input  logic       count_long,
   input  logic       count_fifo_drop,
+  input  logic       quality_load,
+  input  logic [7:0] quality_frame,
+  input  logic [7:0] quality_signal0,
+  input  logic [7:0] quality_signal1,
+  input  logic [7:0] quality_noise0,
+  input  logic [7:0] quality_noise1,
   input  logic [7:0] bank_control,
   input  logic [7:0] bank_scale,
   output logic [7:0] status_blocks,
   output logic [7:0] status_dropped,
   output logic [7:0] status_alone,
   output logic [7:0] status_long,
-  output logic [7:0] status_fifo_drops
+  output logic [7:0] status_fifo_drops,
+  output logic [7:0] status_quality_frame,
+  output logic [7:0] status_signal0,
+  output logic [7:0] status_signal1,
+  output logic [7:0] status_noise0,
+  output logic [7:0] status_noise1
 );
 
   localparam logic [7:0] CONTROL_RESET = 8'h01;
@@ -54,6 +65,11 @@ module cfg_sync (
   logic [7:0] hold_alone;
   logic [7:0] hold_long;
   logic [7:0] hold_fifo_drops;
+  logic [7:0] hold_quality_frame;
+  logic [7:0] hold_signal0;
+  logic [7:0] hold_signal1;
+  logic [7:0] hold_noise0;
+  logic [7:0] hold_noise1;
 
   logic [4:0] settle;
   logic       settled;
@@ -61,6 +77,8 @@ module cfg_sync (
   logic       count_clk;
   logic       hold_clk;
   logic       status_clk;
+  logic       quality_hold_clk;
+  logic       quality_status_clk;
 
   // synchronisers
   sync_2ff u_sync_pull_request (
@@ -185,7 +203,7 @@ module cfg_sync (
       push_copied  <= 1'b0;
       push_request <= 1'b0;
     end else begin
-      push_dirty <= count_any || (push_dirty && !push_copy);
+      push_dirty <= count_any || quality_load || (push_dirty && !push_copy);
       if (push_copy) begin
         push_copied <= 1'b1;
       end else if (push_request && push_acknowledge_core) begin
@@ -216,6 +234,24 @@ module cfg_sync (
     end
   end
 
+  // the quality copies, beside the counts' holding flops
+  clock_gate u_quality_hold_gate (
+    .clk         (clk),
+    .enable      (push_copy),
+    .test_enable (test_enable),
+    .gated_clk   (quality_hold_clk)
+  );
+
+  always_ff @(posedge quality_hold_clk) begin
+    if (push_copy) begin
+      hold_quality_frame <= quality_frame;
+      hold_signal0       <= quality_signal0;
+      hold_signal1       <= quality_signal1;
+      hold_noise0        <= quality_noise0;
+      hold_noise1        <= quality_noise1;
+    end
+  end
+
   // status push, ring side
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -248,4 +284,27 @@ module cfg_sync (
     end
   end
 
+  clock_gate u_quality_status_gate (
+    .clk         (ring_clk),
+    .enable      (push_request_ring && !push_acknowledge),
+    .test_enable (test_enable),
+    .gated_clk   (quality_status_clk)
+  );
+
+  always_ff @(posedge quality_status_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      status_quality_frame <= '0;
+      status_signal0       <= '0;
+      status_signal1       <= '0;
+      status_noise0        <= '0;
+      status_noise1        <= '0;
+    end else if (push_request_ring && !push_acknowledge) begin
+      status_quality_frame <= hold_quality_frame;
+      status_signal0       <= hold_signal0;
+      status_signal1       <= hold_signal1;
+      status_noise0        <= hold_noise0;
+      status_noise1        <= hold_noise1;
+    end
+  end
+
 endmodule
diff --git a/rtl/chan_est.sv b/rtl/chan_est.sv
index bd7327e..41d9454 100644
--- a/rtl/chan_est.sv
+++ b/rtl/chan_est.sv
@@ -10,10 +10,18 @@ module chan_est
   input  logic [47:0] pilot_data,
   input  logic        pilot_h_first,
   input  logic        pilot_slot,
+  input  logic [6:0]  pilot_frame,
   input  logic        est_start,
   output logic        est_done,
   output logic        est_idle,
 
+  output logic [7:0]  quality_frame,
+  output logic [7:0]  quality_signal0,
+  output logic [7:0]  quality_signal1,
+  output logic [7:0]  quality_noise0,
+  output logic [7:0]  quality_noise1,
+  output logic        quality_load,
+
   output logic        est_pram_req,
   output logic        est_pram_write,
   output logic [5:0]  est_pram_addr,
@@ -73,6 +81,33 @@ module chan_est
     end
   endfunction
 
+  // max(|re|, |im|) + min(|re|, |im|) / 2, rounded down
+  function automatic logic [15:0] gain_magnitude(input logic signed [15:0] real_part,
+                                                 input logic signed [15:0] imaginary_part);
+    logic [15:0] real_size;
+    logic [15:0] imaginary_size;
+    real_size = real_part[15] ? 16'(-real_part) : 16'(real_part);
+    imaginary_size = imaginary_part[15] ? 16'(-imaginary_part) : 16'(imaginary_part);
+    if (real_size > imaginary_size) begin
+      gain_magnitude = real_size + (imaginary_size >> 1);
+    end else begin
+      gain_magnitude = imaginary_size + (real_size >> 1);
+    end
+  endfunction
+
+  // bit length in bits 7:3, the three bits below the leading one in bits 2:0
+  function automatic logic [7:0] log_code(input logic [28:0] value);
+    logic [5:0] length;
+    logic [2:0] below;
+    length = bit_length(32'(value));
+    below = 3'({value, 3'b000} >> (length - 6'd1));
+    if (length == 6'd0) begin
+      log_code = 8'd0;
+    end else begin
+      log_code = {length[4:0], below};
+    end
+  endfunction
+
   state_t      state;
   logic        slot;
   logic        h_first;
@@ -169,6 +204,13 @@ module chan_est
 
   logic [14:0] reciprocal;
 
+  // antenna quality
+  logic [6:0]  estimate_frame;
+  logic [15:0] magnitude0;
+  logic [15:0] magnitude1;
+  logic        magnitude_clk;
+  logic        quality_clk;
+
   assign reciprocal = h_first ? EST_RECIPROCAL_H1 : EST_RECIPROCAL_H0;
 
   // clock gate
@@ -346,6 +388,65 @@ module chan_est
 
   assign est_idle = (state == IDLE);
 
+  // antenna quality, from the gains and the unnormalised covariance as the estimate completes
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      estimate_frame <= '0;
+    end else if (est_start && (state == IDLE)) begin
+      estimate_frame <= pilot_frame;
+    end
+  end
+
+  // The magnitudes are registered as the estimate completes and the codes follow one cycle later, because
+  // magnitude and code together take more than one cycle. The gains and the covariance hold until the next estimate.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      quality_load <= 1'b0;
+    end else begin
+      quality_load <= est_done;
+    end
+  end
+
+  clock_gate u_magnitude_gate (
+    .clk         (clk),
+    .enable      (est_done),
+    .test_enable (test_enable),
+    .gated_clk   (magnitude_clk)
+  );
+
+  always_ff @(posedge magnitude_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      magnitude0 <= '0;
+      magnitude1 <= '0;
+    end else if (est_done) begin
+      magnitude0 <= gain_magnitude(gain[0], gain[1]);
+      magnitude1 <= gain_magnitude(gain[2], gain[3]);
+    end
+  end
+
+  clock_gate u_quality_gate (
+    .clk         (clk),
+    .enable      (quality_load),
+    .test_enable (test_enable),
+    .gated_clk   (quality_clk)
+  );
+
+  always_ff @(posedge quality_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      quality_frame   <= '0;
+      quality_signal0 <= '0;
+      quality_signal1 <= '0;
+      quality_noise0  <= '0;
+      quality_noise1  <= '0;
+    end else if (quality_load) begin
+      quality_frame   <= {1'b1, estimate_frame};
+      quality_signal0 <= log_code(29'(magnitude0));
+      quality_signal1 <= log_code(29'(magnitude1));
+      quality_noise0  <= log_code(cov[0][28:0]);
+      quality_noise1  <= log_code(cov[1][28:0]);
+    end
+  end
+
   assign est_pram_wdata = est_pram_addr[0]
     ? {11'd0, weight_shift, adjugate[3][11:0], adjugate[2][11:0], adjugate[1][11:0], adjugate[0][11:0]}
     : {gain[3], gain[2], gain[1], gain[0]};
diff --git a/rtl/frame_ctl.sv b/rtl/frame_ctl.sv
index 0ef1d71..7476930 100644
--- a/rtl/frame_ctl.sv
+++ b/rtl/frame_ctl.sv
@@ -19,6 +19,7 @@ module frame_ctl (
   output logic [47:0] pilot_data,
   output logic        pilot_h_first,
   output logic        pilot_slot,
+  output logic [6:0]  pilot_frame,
   output logic        est_start,
   input  logic        est_done,
 
@@ -87,6 +88,7 @@ module frame_ctl (
   logic         frame_slot;
   logic         frame_buffer;
   logic [3:0]   frame_number;
+  logic [2:0]   frame_number_high;
   logic         frame_h_first;
   logic         frame_interp_off;
   logic         frame_tent_enable;
@@ -204,6 +206,15 @@ module frame_ctl (
     end
   end
 
+  // upper frame number bits for the quality registers, reset one frame back as frame_number is
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_number_high <= 3'd7;
+    end else if (frame_accept && (frame_number == 4'd15)) begin
+      frame_number_high <= frame_number_high + 3'd1;
+    end
+  end
+
   // word steering
   assign index = frame_accept ? 9'd0 : word_index;
   assign index_slot = frame_accept ? new_slot : frame_slot;
@@ -284,6 +295,7 @@ module frame_ctl (
 
   assign pilot_index = write_address[5:0];
   assign pilot_data = write_data;
+  assign pilot_frame = {frame_number_high, frame_number};
 
   // block waiting for detection
   assign make_alone = (block_state == BLOCK_WAIT_PILOT) & (late_timeout | pilot_lost);
diff --git a/rtl/mlsd.sv b/rtl/mlsd.sv
index 1212779..f325e6b 100644
--- a/rtl/mlsd.sv
+++ b/rtl/mlsd.sv
@@ -50,9 +50,17 @@ module mlsd #(
   logic [47:0]  pilot_data;
   logic         pilot_h_first;
   logic         pilot_slot;
+  logic [6:0]   pilot_frame;
   logic         est_start;
   logic         est_done;
 
+  logic [7:0]   quality_frame;
+  logic         quality_load;
+  logic [7:0]   quality_signal0;
+  logic [7:0]   quality_signal1;
+  logic [7:0]   quality_noise0;
+  logic [7:0]   quality_noise1;
+
   logic         est_pram_req;
   logic         est_pram_write;
   logic [5:0]   est_pram_addr;
@@ -149,6 +157,11 @@ module mlsd #(
   logic [7:0]   status_alone;
   logic [7:0]   status_long;
   logic [7:0]   status_fifo_drops;
+  logic [7:0]   status_quality_frame;
+  logic [7:0]   status_signal0;
+  logic [7:0]   status_signal1;
+  logic [7:0]   status_noise0;
+  logic [7:0]   status_noise1;
 
   // the flow stitches the chains after placement
   assign scan_out = '0;
@@ -206,6 +219,7 @@ module mlsd #(
     .pilot_data      (pilot_data),
     .pilot_h_first   (pilot_h_first),
     .pilot_slot      (pilot_slot),
+    .pilot_frame     (pilot_frame),
     .est_start       (est_start),
     .est_done        (est_done),
     .est_pram_req    (est_pram_req),
@@ -246,26 +260,33 @@ module mlsd #(
 
   // estimation and combining
   chan_est u_chan_est (
-    .clk            (clk),
-    .rst_n          (core_reset_n),
-    .test_enable    (scan_en),
-    .pilot_valid    (pilot_valid),
-    .pilot_index    (pilot_index),
-    .pilot_data     (pilot_data),
-    .pilot_h_first  (pilot_h_first),
-    .pilot_slot     (pilot_slot),
-    .est_start      (est_start),
-    .est_done       (est_done),
+    .clk             (clk),
+    .rst_n           (core_reset_n),
+    .test_enable     (scan_en),
+    .pilot_valid     (pilot_valid),
+    .pilot_index     (pilot_index),
+    .pilot_data      (pilot_data),
+    .pilot_h_first   (pilot_h_first),
+    .pilot_slot      (pilot_slot),
+    .pilot_frame     (pilot_frame),
+    .est_start       (est_start),
+    .est_done        (est_done),
     // verilator lint_off PINCONNECTEMPTY
-    .est_idle       (),
+    .est_idle        (),
     // verilator lint_on PINCONNECTEMPTY
-    .est_pram_req   (est_pram_req),
-    .est_pram_write (est_pram_write),
-    .est_pram_addr  (est_pram_addr),
-    .est_pram_wdata (est_pram_wdata),
-    .est_pram_grant (est_pram_grant),
-    .pram_rdata     (pram_rdata),
-    .pram_rvalid    (pram_rvalid)
+    .quality_load    (quality_load),
+    .quality_frame   (quality_frame),
+    .quality_signal0 (quality_signal0),
+    .quality_signal1 (quality_signal1),
+    .quality_noise0  (quality_noise0),
+    .quality_noise1  (quality_noise1),
+    .est_pram_req    (est_pram_req),
+    .est_pram_write  (est_pram_write),
+    .est_pram_addr   (est_pram_addr),
+    .est_pram_wdata  (est_pram_wdata),
+    .est_pram_grant  (est_pram_grant),
+    .pram_rdata      (pram_rdata),
+    .pram_rvalid     (pram_rvalid)
   );
 
   combiner u_combiner (
@@ -422,44 +443,60 @@ module mlsd #(
 
   // configuration ring and the crossing
   ring_node u_ring_node (
-    .ring_clk          (ring_clk),
-    .ring_rst_n        (ring_reset_n),
-    .test_enable       (scan_en),
-    .ring_in_data      (ring_in_data),
-    .ring_in_frame     (ring_in_frame),
-    .ring_out_data     (ring_out_data),
-    .ring_out_frame    (ring_out_frame),
-    .bank_control      (bank_control),
-    .bank_scale        (bank_scale),
-    .status_blocks     (status_blocks),
-    .status_dropped    (status_dropped),
-    .status_alone      (status_alone),
-    .status_long       (status_long),
-    .status_fifo_drops (status_fifo_drops)
+    .ring_clk             (ring_clk),
+    .ring_rst_n           (ring_reset_n),
+    .test_enable          (scan_en),
+    .ring_in_data         (ring_in_data),
+    .ring_in_frame        (ring_in_frame),
+    .ring_out_data        (ring_out_data),
+    .ring_out_frame       (ring_out_frame),
+    .bank_control         (bank_control),
+    .bank_scale           (bank_scale),
+    .status_blocks        (status_blocks),
+    .status_dropped       (status_dropped),
+    .status_alone         (status_alone),
+    .status_long          (status_long),
+    .status_fifo_drops    (status_fifo_drops),
+    .status_quality_frame (status_quality_frame),
+    .status_signal0       (status_signal0),
+    .status_signal1       (status_signal1),
+    .status_noise0        (status_noise0),
+    .status_noise1        (status_noise1)
   );
 
   cfg_sync u_cfg_sync (
-    .clk               (clk),
-    .rst_n             (core_reset_n),
-    .ring_clk          (ring_clk),
-    .ring_rst_n        (ring_reset_n),
-    .test_enable       (scan_en),
-    .cfg_pull          (cfg_pull),
-    .cfg_ready         (cfg_ready),
-    .cfg_control       (cfg_control),
-    .cfg_scale         (cfg_scale),
-    .count_block       (count_block),
-    .count_dropped     (count_dropped),
-    .count_alone       (count_alone),
-    .count_long        (count_long),
-    .count_fifo_drop   (count_fifo_drop),
-    .bank_control      (bank_control),
-    .bank_scale        (bank_scale),
-    .status_blocks     (status_blocks),
-    .status_dropped    (status_dropped),
-    .status_alone      (status_alone),
-    .status_long       (status_long),
-    .status_fifo_drops (status_fifo_drops)
+    .clk                  (clk),
+    .rst_n                (core_reset_n),
+    .ring_clk             (ring_clk),
+    .ring_rst_n           (ring_reset_n),
+    .test_enable          (scan_en),
+    .cfg_pull             (cfg_pull),
+    .cfg_ready            (cfg_ready),
+    .cfg_control          (cfg_control),
+    .cfg_scale            (cfg_scale),
+    .count_block          (count_block),
+    .count_dropped        (count_dropped),
+    .count_alone          (count_alone),
+    .count_long           (count_long),
+    .count_fifo_drop      (count_fifo_drop),
+    .quality_load         (quality_load),
+    .quality_frame        (quality_frame),
+    .quality_signal0      (quality_signal0),
+    .quality_signal1      (quality_signal1),
+    .quality_noise0       (quality_noise0),
+    .quality_noise1       (quality_noise1),
+    .bank_control         (bank_control),
+    .bank_scale           (bank_scale),
+    .status_blocks        (status_blocks),
+    .status_dropped       (status_dropped),
+    .status_alone         (status_alone),
+    .status_long          (status_long),
+    .status_fifo_drops    (status_fifo_drops),
+    .status_quality_frame (status_quality_frame),
+    .status_signal0       (status_signal0),
+    .status_signal1       (status_signal1),
+    .status_noise0        (status_noise0),
+    .status_noise1        (status_noise1)
   );
 
 endmodule
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 211463b..f5f93be 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -12,7 +12,12 @@ module ring_node (
   input  logic [7:0] status_dropped,
   input  logic [7:0] status_alone,
   input  logic [7:0] status_long,
-  input  logic [7:0] status_fifo_drops
+  input  logic [7:0] status_fifo_drops,
+  input  logic [7:0] status_quality_frame,
+  input  logic [7:0] status_signal0,
+  input  logic [7:0] status_signal1,
+  input  logic [7:0] status_noise0,
+  input  logic [7:0] status_noise1
 );
 
   localparam logic [1:0] COMMAND_WRITE = 2'd1;
@@ -28,6 +33,11 @@ module ring_node (
   localparam logic [7:0] ADDRESS_ALONE = 8'h12;
   localparam logic [7:0] ADDRESS_LONG = 8'h13;
   localparam logic [7:0] ADDRESS_FIFO_DROPS = 8'h14;
+  localparam logic [7:0] ADDRESS_QFRAME = 8'h18;
+  localparam logic [7:0] ADDRESS_SIGNAL0 = 8'h19;
+  localparam logic [7:0] ADDRESS_SIGNAL1 = 8'h1A;
+  localparam logic [7:0] ADDRESS_NOISE0 = 8'h1B;
+  localparam logic [7:0] ADDRESS_NOISE1 = 8'h1C;
 
   localparam logic [7:0] BLOCK_ID = 8'h4D;
   localparam logic [7:0] CONTROL_RESET = 8'h01;
@@ -137,6 +147,11 @@ module ring_node (
       ADDRESS_ALONE:      read_value = status_alone;
       ADDRESS_LONG:       read_value = status_long;
       ADDRESS_FIFO_DROPS: read_value = status_fifo_drops;
+      ADDRESS_QFRAME:     read_value = status_quality_frame;
+      ADDRESS_SIGNAL0:    read_value = status_signal0;
+      ADDRESS_SIGNAL1:    read_value = status_signal1;
+      ADDRESS_NOISE0:     read_value = status_noise0;
+      ADDRESS_NOISE1:     read_value = status_noise1;
       default:            read_value = 8'h00;
     endcase
   end
