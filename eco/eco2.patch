diff --git a/model/gen_cases.py b/model/gen_cases.py
index a6f7f51..077ccd3 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -782,7 +782,7 @@ def main(argv=None):
     parser = argparse.ArgumentParser()
     parser.add_argument("names", nargs="*", default=list(BUILDERS))
     parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
-    parser.add_argument("--revision", choices=model.REVISIONS, default="eco1")
+    parser.add_argument("--revision", choices=model.REVISIONS, default="eco2")
     args = parser.parse_args(argv)
     global STATUS_MASK
     STATUS_MASK = 0xFFF if args.revision == "eco2" else 0xFF
diff --git a/model/pfb_model.py b/model/pfb_model.py
index 01b57d0..cfb1ada 100644
--- a/model/pfb_model.py
+++ b/model/pfb_model.py
@@ -519,13 +519,32 @@ class ScheduleModel:
                 mask |= 1 << b
             if not any(low <= point <= high for point in state.flag_edges):
                 mask |= 1 << (4 + b)
-            if self.revision == "eco2" and not self._saturation_near(state, low, high):
+            if self.revision == "eco2" and self.saturation_state(b, start) is not None:
                 mask |= 1 << (8 + b)
         return mask
 
-    @staticmethod
-    def _saturation_near(state, low, high):
-        return any(low <= point + FRAME_EXIT and point <= high for point in state.saturation_edges)
+    def saturation_state(self, beam, start):
+        """1 or 0 where the specification fixes STATUS.saturation[beam] for a read at start, else None.
+
+        A saturating emitted frame sets the flag at some edge from its cut to
+        FRAME_EXIT after it, and a STATUS access acts somewhere within its
+        first APB_SPAN edges. A set that falls wholly between the last clear
+        and the read gives 1, whatever else meets the clear.
+        """
+        sets = self.beams[beam].saturation_edges
+        low = start - FLAG_MARGIN
+        high = start + APB_SPAN + FLAG_MARGIN
+        clears = [clear - APPLY_DELAY for clear, data in self.clears if data >> (8 + beam) & 1]
+        if any(clear - FLAG_MARGIN <= high and clear + APB_SPAN + FLAG_MARGIN >= low for clear in clears):
+            return None
+        earlier = [clear for clear in clears if clear + APB_SPAN + FLAG_MARGIN < low]
+        clear_low = max(earlier) - FLAG_MARGIN if earlier else None
+        clear_high = max(earlier) + APB_SPAN + FLAG_MARGIN if earlier else None
+        if any((clear_high is None or point > clear_high) and point + FRAME_EXIT < low for point in sets):
+            return 1
+        if any(point <= high and (clear_low is None or point + FRAME_EXIT >= clear_low) for point in sets):
+            return None
+        return 0
 
     def _finish_action(self, note, base):
         action, kind, beam, _, outcome = note
@@ -550,8 +569,6 @@ class ScheduleModel:
             for b, state in enumerate(self.beams):
                 if action.data >> (4 + b) & 1 and any(low <= point <= high for point in state.flag_edges):
                     raise ModelError(f"STATUS clear at {action.edge} meets a rate error of beam {b}")
-                if self.revision == "eco2" and action.data >> (8 + b) & 1 and self._saturation_near(state, low, high):
-                    raise ModelError(f"STATUS clear at {action.edge} meets a saturation of beam {b}")
         if kind in ("map", "coef0", "coef1", "coef2") and self.running_window(beam, start) is None:
             raise ModelError(f"write at {action.edge}: running bit of beam {beam} changes during the access")
         if action.error is not None and action.error != error:
diff --git a/model/test_model.py b/model/test_model.py
index b3a01e7..6ed6a14 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -197,6 +197,28 @@ class ScaleRtl(unittest.TestCase):
         report(f"pfb_fft_scale equals the model on all 2^22 inputs, {saturating} of them saturate")
 
 
+class RegfileFlags(unittest.TestCase):
+    def test_set_clear_and_resets(self):
+        if shutil.which("verilator") is None:
+            self.fail("verilator is not installed")
+        rtl = (ROOT / "rtl" / "pfb_regfile.sv").read_text()
+        if INJECT == "clear_wins":
+            rtl = rtl.replace("(saturation_flags & ~saturation_clear) | saturation", "(saturation_flags | saturation) & ~saturation_clear")
+        with tempfile.TemporaryDirectory() as scratch:
+            source = pathlib.Path(scratch) / "pfb_regfile.sv"
+            source.write_text(rtl)
+            files = [str(ROOT / "tb" / "pfb_regfile_flags_tb.sv"), str(ROOT / "rtl" / "pfb_sync.sv"),
+                     str(ROOT / "rtl" / "pfb_clock_gate.sv"), str(source)]
+            build = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--Mdir", scratch,
+                                    "--top-module", "pfb_regfile_flags_tb"] + files, capture_output=True, text=True)
+            self.assertEqual(build.returncode, 0, build.stderr[-2000:])
+            run = subprocess.run([str(pathlib.Path(scratch) / "Vpfb_regfile_flags_tb")], capture_output=True, text=True, timeout=60)
+        lines = [line for line in run.stdout.splitlines() if line.startswith(("pfb_regfile_flags_tb:", "ERROR", "FLAGS"))]
+        for line in lines:
+            report(line)
+        self.assertIn("FLAGS PASS", lines, "the unit bench of the saturation flags fails")
+
+
 def run_case(config, stream, actions, start=2, drain=3 * ROUND, revision="base"):
     """Run with every beam disabled two rounds before the stream ends, unless the case does."""
     schedule = model.ScheduleModel(revision)
@@ -361,7 +383,7 @@ class Schedule(unittest.TestCase):
 def main():
     global INJECT
     parser = argparse.ArgumentParser()
-    parser.add_argument("--inject", choices=["reverse", "scale"], help="feed a reversed frame to the chain check, or round half up in pfb_fft_scale, which must then fail")
+    parser.add_argument("--inject", choices=["reverse", "scale", "clear_wins"], help="feed a reversed frame to the chain check, round half up in pfb_fft_scale, or let a clear win over a saturation, which must then fail")
     args, rest = parser.parse_known_args()
     INJECT = args.inject
     program = unittest.main(argv=[sys.argv[0], "-v"] + rest, exit=False)
diff --git a/rtl/pfb_fft.sv b/rtl/pfb_fft.sv
index efac450..1933f3f 100644
--- a/rtl/pfb_fft.sv
+++ b/rtl/pfb_fft.sv
@@ -22,7 +22,8 @@ module pfb_fft
   output logic [5:0]  out_index,
   output frame_tag_t  out_tag,
   output logic [15:0] out_i,
-  output logic [15:0] out_q
+  output logic [15:0] out_q,
+  output logic        out_saturated
 );
 
   // Offsets of each stage input behind the input register: the delay line
@@ -170,20 +171,27 @@ module pfb_fft
   // names for the output-scaling revision.
   logic [15:0] scaled_re;
   logic [15:0] scaled_im;
+  logic        saturated_re;
+  logic        saturated_im;
 
   pfb_fft_scale u_scale_i (
     .in_value  (last_re),
-    .out_value (scaled_re)
+    .out_value (scaled_re),
+    .saturated (saturated_re)
   );
 
   pfb_fft_scale u_scale_q (
     .in_value  (last_im),
-    .out_value (scaled_im)
+    .out_value (scaled_im),
+    .saturated (saturated_im)
   );
 
+  // The saturation of an element is registered beside its data, so that it
+  // meets the frame's beam and emit tags on the output registers.
   always_ff @(posedge clk) begin
     out_i <= scaled_re;
     out_q <= scaled_im;
+    out_saturated <= saturated_re || saturated_im;
   end
 
   // Hold the tags of the frame in the input register and of the one before
diff --git a/rtl/pfb_fft_scale.sv b/rtl/pfb_fft_scale.sv
index 5ef01f2..e1889ee 100644
--- a/rtl/pfb_fft_scale.sv
+++ b/rtl/pfb_fft_scale.sv
@@ -3,12 +3,12 @@
 (* keep_hierarchy *)
 module pfb_fft_scale (
   input  logic [21:0] in_value,
-  output logic [15:0] out_value
+  output logic [15:0] out_value,
+  output logic        saturated
 );
 
   logic        round_up;
   logic [18:0] rounded;
-  logic        saturated;
 
   // round half to even at bit 4
   assign round_up = in_value[3] && (in_value[4] || (|in_value[2:0]));
diff --git a/rtl/pfb_regfile.sv b/rtl/pfb_regfile.sv
index b352470..18050e7 100644
--- a/rtl/pfb_regfile.sv
+++ b/rtl/pfb_regfile.sv
@@ -24,6 +24,10 @@ module pfb_regfile (
   input  logic        done_valid,
   input  logic [1:0]  done_beam,
   input  logic        done_live,
+  input  logic        scale_valid,
+  input  logic [1:0]  scale_beam,
+  input  logic        scale_emit,
+  input  logic        saturated,
 
   output logic [3:0]  cfg_csb,
   output logic        cfg_web,
@@ -52,6 +56,9 @@ module pfb_regfile (
   logic [3:0]  running;
   logic [3:0]  rate_error_flags;
   logic [3:0]  status_clear;
+  logic [3:0]  saturation;
+  logic [3:0]  saturation_flags;
+  logic [3:0]  saturation_clear;
   logic [1:0]  live_frames [4];
 
   logic        access_clk;
@@ -59,7 +66,7 @@ module pfb_regfile (
   logic [7:0]  din_coef_high;
   logic [15:0] din_low;
   logic [3:0]  read_select;
-  logic [7:0]  reg_rdata;
+  logic [11:0] reg_rdata;
 
   logic [3:0]  capture_clk;
   logic [23:0] coef0_data;
@@ -142,7 +149,7 @@ module pfb_regfile (
     din_coef_high <= map_hit ? 8'h00 : req_wdata[23:16];
     din_low <= req_wdata[15:0];
     read_select <= req_write ? 4'b0000 : sram_hit;
-    reg_rdata <= ctrl_hit ? {4'b0000, enable} : {8{status_hit}} & {rate_error_flags, running};
+    reg_rdata <= ctrl_hit ? {8'h00, enable} : {12{status_hit}} & {saturation_flags, rate_error_flags, running};
     ack_error <= !(ctrl_hit || status_hit || (|sram_select));
   end
 
@@ -176,7 +183,7 @@ module pfb_regfile (
   end
 
   // select the read data
-  assign ack_rdata = {24'h000000, reg_rdata}
+  assign ack_rdata = {20'h00000, reg_rdata}
                    | ({32{read_select[0]}} & {8'h00, coef0_data})
                    | ({32{read_select[1]}} & {8'h00, coef1_data})
                    | ({32{read_select[2]}} & {8'h00, coef2_data})
@@ -202,6 +209,23 @@ module pfb_regfile (
     end
   end
 
+  // STATUS saturation flags, a new saturation wins over a clear. Only
+  // elements of emitted frames count, so fill frames and disabled beams
+  // never set a flag.
+  assign saturation_clear = {4{start && req_write && status_hit}} & req_wdata[11:8];
+
+  for (genvar b = 0; b < 4; b++) begin : g_saturation
+    assign saturation[b] = scale_valid && scale_emit && saturated && (scale_beam == b);
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation_flags <= 4'b0000;
+    end else begin
+      saturation_flags <= (saturation_flags & ~saturation_clear) | saturation;
+    end
+  end
+
   // Count the live frames in flight of each beam. Two bits are enough,
   // because no more than two frames of a beam are in flight.
   for (genvar b = 0; b < 4; b++) begin : g_running
diff --git a/rtl/salp_pfb.sv b/rtl/salp_pfb.sv
index 3d31873..0269159 100644
--- a/rtl/salp_pfb.sv
+++ b/rtl/salp_pfb.sv
@@ -207,6 +207,18 @@ module salp_pfb
     .csb1 (reorder_rd_csb), .addr1 (reorder_rd_addr), .dout1 (reorder_rd_dout)
   );
 
+  // element stream
+  logic        fir_valid,  pre_valid,  fft_valid,  rot_valid;
+  logic        fir_first,  pre_first,  fft_first,  rot_first;
+  logic [1:0]  fir_beam,   pre_beam,   fft_beam,   rot_beam;
+  logic [5:0]  fir_index,  pre_index,  fft_index,  rot_index;
+  frame_tag_t  fir_tag,    pre_tag,    fft_tag,    rot_tag;
+  logic [15:0] fir_i,      pre_i,      fft_i,      rot_i;
+  logic [15:0] fir_q,      pre_q,      fft_q,      rot_q;
+  logic        fft_saturated;
+  logic        rot_active;
+  logic        rot_last;
+
   // register file
   logic [3:0]  beam_enable;
   logic [3:0]  beam_live;
@@ -241,6 +253,10 @@ module salp_pfb
     .done_valid  (done_valid),
     .done_beam   (done_beam),
     .done_live   (done_live),
+    .scale_valid (fft_valid),
+    .scale_beam  (fft_beam),
+    .scale_emit  (fft_tag.emit),
+    .saturated   (fft_saturated),
     .cfg_csb     (cfg_csb),
     .cfg_web     (cfg_web),
     .cfg_addr    (cfg_addr),
@@ -274,17 +290,6 @@ module salp_pfb
     .rate_error    (rate_error)
   );
 
-  // element stream
-  logic        fir_valid,  pre_valid,  fft_valid,  rot_valid;
-  logic        fir_first,  pre_first,  fft_first,  rot_first;
-  logic [1:0]  fir_beam,   pre_beam,   fft_beam,   rot_beam;
-  logic [5:0]  fir_index,  pre_index,  fft_index,  rot_index;
-  frame_tag_t  fir_tag,    pre_tag,    fft_tag,    rot_tag;
-  logic [15:0] fir_i,      pre_i,      fft_i,      rot_i;
-  logic [15:0] fir_q,      pre_q,      fft_q,      rot_q;
-  logic        rot_active;
-  logic        rot_last;
-
   pfb_fir u_fir (
     .clk          (clk_core),
     .rst_n        (core_rst_n),
@@ -346,7 +351,8 @@ module salp_pfb
     .out_index    (fft_index),
     .out_tag      (fft_tag),
     .out_i        (fft_i),
-    .out_q        (fft_q)
+    .out_q        (fft_q),
+    .out_saturated (fft_saturated)
   );
 
   pfb_rotator u_rotator (
diff --git a/tb/pfb_fft_scale_tb.sv b/tb/pfb_fft_scale_tb.sv
index 970e77f..55f4a3a 100644
--- a/tb/pfb_fft_scale_tb.sv
+++ b/tb/pfb_fft_scale_tb.sv
@@ -6,10 +6,12 @@ module pfb_fft_scale_tb;
 
   logic [21:0] in_value;
   logic [15:0] out_value;
+  logic        saturated;
 
   pfb_fft_scale dut (
     .in_value  (in_value),
-    .out_value (out_value)
+    .out_value (out_value),
+    .saturated (saturated)
   );
 
   // round half to even at bit 4, then clamp to 16 bits
@@ -22,11 +24,11 @@ module pfb_fft_scale_tb;
     return quotient;
   endfunction
 
-  task automatic check_point(input int y, input int want);
+  task automatic check_point(input int y, input int want, input bit want_saturated);
     in_value = 22'(y);
     #1;
-    if (int'($signed(out_value)) != want) begin
-      $display("ERROR: y %0d gives %0d, expected %0d", y, $signed(out_value), want);
+    if (int'($signed(out_value)) != want || saturated != want_saturated) begin
+      $display("ERROR: y %0d gives %0d saturated %b, expected %0d saturated %b", y, $signed(out_value), saturated, want, want_saturated);
       $display("SCALE FAIL");
       $finish;
     end
@@ -38,18 +40,19 @@ module pfb_fft_scale_tb;
     int unsigned digest = 0;
     int y;
     int want;
+    bit want_saturated;
 
     // named ties and the edges of the range
-    check_point(8, 0);
-    check_point(24, 2);
-    check_point(-8, 0);
-    check_point(-24, -2);
-    check_point(524264, 32766);
-    check_point(524279, 32767);
-    check_point(524280, 32767);
-    check_point(-524280, -32768);
-    check_point(-524296, -32768);
-    check_point(-524297, -32768);
+    check_point(8, 0, 0);
+    check_point(24, 2, 0);
+    check_point(-8, 0, 0);
+    check_point(-24, -2, 0);
+    check_point(524264, 32766, 0);
+    check_point(524279, 32767, 0);
+    check_point(524280, 32767, 1);
+    check_point(-524280, -32768, 0);
+    check_point(-524296, -32768, 0);
+    check_point(-524297, -32768, 1);
     $display("pfb_fft_scale_tb: ties and range edges pass");
 
     // every input
@@ -58,12 +61,13 @@ module pfb_fft_scale_tb;
       #1;
       y = int'($signed(in_value));
       want = expected_value(y);
-      if (int'($signed(out_value)) != want) begin
-        if (errors < 8) $display("ERROR: y %0d gives %0d, expected %0d", y, $signed(out_value), want);
+      want_saturated = want == 32767 && y >= 524280 || want == -32768 && y < -524296;
+      if (int'($signed(out_value)) != want || saturated != want_saturated) begin
+        if (errors < 8) $display("ERROR: y %0d gives %0d saturated %b, expected %0d saturated %b", y, $signed(out_value), saturated, want, want_saturated);
         errors++;
       end
-      if (want == 32767 && y >= 524280 || want == -32768 && y < -524296) saturating++;
-      digest = digest + (int'(out_value) + 1) * (k + 1);
+      if (want_saturated) saturating++;
+      digest = digest + (int'({saturated, out_value}) + 1) * (k + 1);
       if (k % (1 << 20) == (1 << 20) - 1) $display("pfb_fft_scale_tb: %0d inputs checked", k + 1);
     end
     $display("pfb_fft_scale_tb: saturating inputs %0d, digest %08h", saturating, digest);
diff --git a/tb/pfb_regfile_flags_tb.sv b/tb/pfb_regfile_flags_tb.sv
new file mode 100644
index 0000000..c321317
--- /dev/null
+++ b/tb/pfb_regfile_flags_tb.sv
@@ -0,0 +1,192 @@
+// Saturation flag unit bench
+
+`timescale 1ns / 1ps
+
+// Latch-based stand-in for the kit's clock gate cell
+module sky130_fd_sc_hd__sdlclkp_1 (
+  input  logic CLK,
+  input  logic GATE,
+  input  logic SCE,
+  output logic GCLK
+);
+
+  logic enabled;
+
+  always_latch begin
+    if (!CLK) enabled = GATE || SCE;
+  end
+
+  assign GCLK = CLK && enabled;
+
+endmodule
+
+module pfb_regfile_flags_tb;
+
+  localparam logic [12:0] ADDR_STATUS = 13'h0004;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        apb_rst_n = 1'b1;
+  logic        req = 1'b0;
+  logic        req_write = 1'b0;
+  logic [31:0] req_wdata = '0;
+  logic        ack;
+  logic [31:0] ack_rdata;
+  logic        ack_error;
+  logic        scale_valid = 1'b0;
+  logic [1:0]  scale_beam = '0;
+  logic        scale_emit = 1'b0;
+  logic        saturated = 1'b0;
+  logic [3:0]  enable;
+  logic [3:0]  cfg_csb;
+  logic        cfg_web;
+  logic [7:0]  cfg_addr;
+  logic [31:0] cfg_din;
+  int          edge_count = 0;
+  int          performed_edge;
+
+  pfb_regfile dut (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .sram_rst_n  (rst_n),
+    .apb_rst_n   (apb_rst_n),
+    .scan_en     (1'b0),
+    .req         (req),
+    .req_addr    (ADDR_STATUS),
+    .req_write   (req_write),
+    .req_wdata   (req_wdata),
+    .ack         (ack),
+    .ack_rdata   (ack_rdata),
+    .ack_error   (ack_error),
+    .enable      (enable),
+    .live        (4'b0000),
+    .rate_error  (4'b0000),
+    .cut_valid   (1'b0),
+    .cut_beam    (2'b00),
+    .cut_live    (1'b0),
+    .done_valid  (1'b0),
+    .done_beam   (2'b00),
+    .done_live   (1'b0),
+    .scale_valid (scale_valid),
+    .scale_beam  (scale_beam),
+    .scale_emit  (scale_emit),
+    .saturated   (saturated),
+    .cfg_csb     (cfg_csb),
+    .cfg_web     (cfg_web),
+    .cfg_addr    (cfg_addr),
+    .cfg_din     (cfg_din),
+    .coef0_dout  ('0),
+    .coef1_dout  ('0),
+    .coef2_dout  ('0),
+    .map_dout    ('0)
+  );
+
+  always #5 clk = !clk;
+
+  always @(posedge clk) begin
+    edge_count <= edge_count + 1;
+    if (dut.start) performed_edge <= edge_count;
+  end
+
+  task automatic fail(input string text);
+    $display("ERROR: %s", text);
+    $display("FLAGS FAIL");
+    $finish;
+  endtask
+
+  // Present one saturation term, sampled at the next edge
+  task automatic saturate_next(input int beam, input bit valid, input bit emit);
+    scale_valid <= valid;
+    scale_emit <= emit;
+    scale_beam <= 2'(beam);
+    saturated <= 1'b1;
+    @(posedge clk);
+    scale_valid <= 1'b0;
+    scale_emit <= 1'b0;
+    saturated <= 1'b0;
+  endtask
+
+  // One STATUS access; a saturation term may be placed on the performing edge
+  task automatic access(input bit write, input logic [31:0] data, input int set_beam, output logic [11:0] rdata);
+    @(posedge clk);
+    req_write <= write;
+    req_wdata <= data;
+    req <= 1'b1;
+
+    // The request passes two synchronizer stages, so start is high before the third edge.
+    @(posedge clk);
+    @(posedge clk);
+    if (!dut.start) fail("start is not in the expected cycle");
+    if (set_beam >= 0) saturate_next(set_beam, 1'b1, 1'b1);
+    else @(posedge clk);
+    if (performed_edge != edge_count - 1) fail("the access was not performed at the marked edge");
+    while (!ack) @(posedge clk);
+    rdata = ack_rdata[11:8];
+    req <= 1'b0;
+    while (ack) @(posedge clk);
+  endtask
+
+  task automatic expect_flags(input logic [3:0] want, input string step);
+    logic [11:0] rdata;
+    access(1'b0, '0, -1, rdata);
+    if (rdata[3:0] !== want) fail($sformatf("%s: STATUS 11:8 reads %h, expected %h", step, rdata[3:0], want));
+    else $display("pfb_regfile_flags_tb: %s, flags %h", step, want);
+  endtask
+
+  initial begin : steps
+    logic [11:0] rdata;
+
+    repeat (3) @(posedge clk);
+    rst_n <= 1'b1;
+    repeat (3) @(posedge clk);
+    expect_flags(4'h0, "after reset");
+
+    // set only, and terms that must not set
+    saturate_next(1, 1'b1, 1'b1);
+    saturate_next(2, 1'b0, 1'b1);
+    saturate_next(3, 1'b1, 1'b0);
+    expect_flags(4'h2, "set only");
+
+    // clear only, and a clear of a bit that is not set
+    access(1'b1, 32'h0000_0200, -1, rdata);
+    expect_flags(4'h0, "clear only");
+    access(1'b1, 32'h0000_0F00, -1, rdata);
+    expect_flags(4'h0, "clear of clear bits");
+
+    // set and clear at the same edge, from 0 and from 1
+    access(1'b1, 32'h0000_0100, 0, rdata);
+    expect_flags(4'h1, "set over clear from 0");
+    access(1'b1, 32'h0000_0100, 0, rdata);
+    expect_flags(4'h1, "set over clear from 1");
+
+    // clear of another beam's bit
+    saturate_next(3, 1'b1, 1'b1);
+    access(1'b1, 32'h0000_0100, 2, rdata);
+    expect_flags(4'hC, "clear of beam 0 with a set of beam 2");
+
+    // a write of 0 leaves the flags
+    access(1'b1, 32'h0000_0000, -1, rdata);
+    expect_flags(4'hC, "write of 0");
+
+    // a read at the setting edge returns the old value
+    access(1'b0, '0, 1, rdata);
+    if (rdata[3:0] !== 4'hC) fail($sformatf("read at the setting edge gives %h, expected the old C", rdata[3:0]));
+    expect_flags(4'hE, "read after the setting edge");
+
+    // the presetn copy leaves the flags, the core reset clears them
+    apb_rst_n <= 1'b0;
+    repeat (4) @(posedge clk);
+    apb_rst_n <= 1'b1;
+    repeat (2) @(posedge clk);
+    expect_flags(4'hE, "after the presetn copy");
+    rst_n <= 1'b0;
+    repeat (2) @(posedge clk);
+    rst_n <= 1'b1;
+    repeat (3) @(posedge clk);
+    expect_flags(4'h0, "after the core reset");
+
+    $display("FLAGS PASS");
+    $finish;
+  end
+
+endmodule
diff --git a/tb/salp_pfb_tb.sv b/tb/salp_pfb_tb.sv
index 9429c64..aedc57d 100644
--- a/tb/salp_pfb_tb.sv
+++ b/tb/salp_pfb_tb.sv
@@ -16,6 +16,8 @@ module salp_pfb_tb;
   localparam real TONE_POWER_LOW = 4000.0 * 4000.0;
   localparam real TONE_POWER_HIGH = 8000.0 * 8000.0;
   localparam int TONE_FRAMES = 9;
+  localparam int SATURATING_BIN = 9;
+  localparam real PI = 3.14159265358979;
 
   localparam logic [12:0] ADDR_CTRL = 13'h0000;
   localparam logic [12:0] ADDR_STATUS = 13'h0004;
@@ -187,6 +189,7 @@ module salp_pfb_tb;
   int stream_base = 0;
   int stream_length = 0;
   int stream_offset = 0;
+  int saturating_beam = -1;
   int sd_valid_percent = 60;
   bit random_inputs = 1'b0;
   bit scan_shift_on = 1'b0;
@@ -265,6 +268,7 @@ module salp_pfb_tb;
       if (next_edge % 2 == 0 && next_edge != skip_sample_edge) begin
         smp_valid = 1'b1;
         smp_beam = 2'((next_edge / 2) % 4);
+        if (int'(smp_beam) == saturating_beam) {smp_i, smp_q} = saturating_sample(next_edge / 8, saturating_beam);
       end
       if (next_edge == extra_sample_edge) begin
         smp_valid = 1'b1;
@@ -287,6 +291,15 @@ module salp_pfb_tb;
     end
   endtask
 
+  // Full-scale tone at the centre of SATURATING_BIN, sample count of the
+  // round robin. Its phase is taken from the beam's own cuts, so that the bin
+  // leaves the FFT on an axis, at about 1.24 times full scale, in every
+  // frame and for every enable.
+  function automatic logic [15:0] saturating_sample(input int count, input int beam);
+    real angle = 2.0 * PI * (real'(SATURATING_BIN) + 0.5) * real'(count - 8 * beam) / 64.0;
+    return {8'(int'(127.0 * $cos(angle))), 8'(int'(127.0 * $sin(angle)))};
+  endfunction
+
   // idle outputs and the soft-decision bus
   always @(negedge clk_core) begin
     if (monitors_on && !failed) begin
@@ -796,6 +809,13 @@ module salp_pfb_tb;
     end
   endtask
 
+  // Boxcar prototype at the largest coefficient, for the saturating tone
+  task automatic load_boxcar(input int beam);
+    for (int window = 1; window <= 3; window++) begin
+      for (int branch = 0; branch < 64; branch++) apb_write(window_address(window, beam, branch), 32'h007F_F7FF, 1'b0);
+    end
+  endtask
+
   task automatic wait_frames(input int beam, input int count, input int limit);
     int deadline = core_edge + limit;
     while (frames_started[beam] < count) begin
@@ -1012,10 +1032,17 @@ module salp_pfb_tb;
     frame_gap_limit = 600;
     make_map(0, 1'b0);
     make_map(2, 1'b1);
+
+    // Make the saturating bin inactive, so that the flag must come from a bin
+    // that never leaves the block.
+    map_last[2][SATURATING_BIN - 1] = map_last[2][SATURATING_BIN - 1] || map_last[2][SATURATING_BIN];
+    map_active[2][SATURATING_BIN] = 1'b0;
+    map_last[2][SATURATING_BIN] = 1'b0;
     load_map(0);
     load_map(2);
     load_coefficients(0);
-    load_coefficients(2);
+    load_boxcar(2);
+    saturating_beam = 2;
     for (int window = 0; window < 4; window++) apb_read_value(window_address(window, 0, 0), word_zero[window]);
     for (int window = 1; window < 4; window++) apb_write(window_address(window, 3, 9), 32'h0012_3456 * window, 1'b0);
     beam_allowed[0] = 1'b1;
@@ -1023,7 +1050,8 @@ module salp_pfb_tb;
     apb_write(ADDR_CTRL, 32'h5, 1'b0);
     wait_frames(0, 2, 256 * 18);
     wait_frames(2, 2, 256 * 4);
-    $display("[%0.0f ns] beams 0 and 2 deliver frames", $realtime);
+    apb_read(ADDR_STATUS, 32'h0000_0F00, 32'h0000_0400, 1'b0);
+    $display("[%0.0f ns] beams 0 and 2 deliver frames, beam 2 saturates", $realtime);
 
     // minimum-length reset with the bridge idle, CTRL written last
     apb_write(ADDR_CTRL, 32'h5, 1'b0);
@@ -1118,10 +1146,31 @@ module salp_pfb_tb;
     beam_allowed[0] = 1'b1;
     beam_allowed[2] = 1'b1;
     apb_write(ADDR_CTRL, 32'h5, 1'b0);
+
+    // Fill frames read the tone that the ring kept through the resets, and
+    // must not set the flag. The first emitted frame is cut ten rounds after
+    // the first live cut.
+    wait_edges(256 * 9);
+    apb_read(ADDR_STATUS, 32'h0000_0FFF, 32'h0000_0005, 1'b0);
     wait_frames(0, frames_started[0] + 2, 256 * 18);
     wait_frames(2, frames_started[2] + 2, 256 * 4);
-    apb_read(ADDR_STATUS, 32'h0000_00FF, 32'h0000_0005, 1'b0);
-    $display("[%0.0f ns] beams 0 and 2 deliver frames again after the resets", $realtime);
+    apb_read(ADDR_STATUS, 32'h0000_0FFF, 32'h0000_0405, 1'b0);
+    $display("[%0.0f ns] beams 0 and 2 deliver frames again after the resets, beam 2 saturates", $realtime);
+
+    // core reset under traffic, STATUS read set up in the first cycle after it
+    wait_edges($urandom_range(1, 255));
+    #($urandom_range(0, 9000) / 1000.0);
+    pulse_core_reset(RESET_MIN);
+    beam_allowed[0] = 1'b0;
+    beam_allowed[2] = 1'b0;
+    apb_slot = $realtime;
+    apb_transfer(1'b0, ADDR_STATUS, '0, first);
+    if (!first.done) fail("a STATUS read after the core reset did not complete");
+    if (first.setup_cycle != 1) fail($sformatf("STATUS read set up in cycle %0d, meant for cycle 1", first.setup_cycle));
+    if (!first.error && first.rdata !== 32'h0) fail($sformatf("STATUS reads %08h in the first cycle after a core reset", first.rdata));
+    read_after_flag(ADDR_STATUS, second);
+    if (second.rdata !== 32'h0) fail($sformatf("STATUS reads %08h after a core reset", second.rdata));
+    $display("[%0.0f ns] core reset under traffic cleared the saturation flag, first access pslverr %b", $realtime, first.error);
     drain_beams();
   endtask
 
@@ -1140,18 +1189,44 @@ module salp_pfb_tb;
     bin_mode = BINS_STRUCTURE;
     make_map(0, 1'b0);
     make_map(1, 1'b1);
+    make_map(2, 1'b1);
     load_map(0);
     load_map(1);
+    load_map(2);
     load_coefficients(0);
+    load_boxcar(2);
+    saturating_beam = 2;
     for (int window = 1; window < 4; window++) begin
       for (int branch = 0; branch < 64; branch++) apb_write(window_address(window, 3, branch), 32'h0040_0000 | 32'(window * 256 + branch), 1'b0);
     end
     beam_allowed[0] = 1'b1;
     beam_allowed[1] = 1'b1;
-    apb_write(ADDR_CTRL, 32'h1, 1'b0);
+    beam_allowed[2] = 1'b1;
+    apb_write(ADDR_CTRL, 32'h5, 1'b0);
     wait_frames(0, 2, 256 * 18);
+    wait_frames(2, 2, 256 * 4);
     frame_gap_limit = 600;
-    $display("[%0.0f ns] beam 0 delivers frames", $realtime);
+    apb_read(ADDR_STATUS, 32'h0000_0FFF, 32'h0000_0405, 1'b0);
+    $display("[%0.0f ns] beams 0 and 2 deliver frames, beam 2 saturates", $realtime);
+
+    // Disable beam 2 and let it drain. Its frames still saturate in the FFT
+    // but are not emitted, so only a clear may change its flag.
+    apb_write(ADDR_CTRL, 32'h1, 1'b0);
+    wait_edges(256 * 5);
+    apb_read(ADDR_STATUS, 32'h0000_0FFF, 32'h0000_0401, 1'b0);
+
+    // presetn under traffic, STATUS read in the first cycle after it
+    wait_pclk($urandom_range(1, 40));
+    #($urandom_range(500, 19500) / 1000.0);
+    pulse_presetn(RESET_MIN);
+    wait_apb_release();
+    apb_read(ADDR_STATUS, 32'h0000_0FFF, 32'h0000_0401, 1'b0);
+    apb_write(ADDR_STATUS, 32'h0000_0400, 1'b0);
+    apb_read(ADDR_STATUS, 32'h0000_0FFF, 32'h0000_0001, 1'b0);
+    wait_edges(256 * 3);
+    apb_read(ADDR_STATUS, 32'h0000_0FFF, 32'h0000_0001, 1'b0);
+    check_beam_alive(0);
+    $display("[%0.0f ns] saturation flag kept through presetn, cleared by a write of 1, not set by the disabled beam", $realtime);
 
     // sweep the assertion point over CTRL and coefficient writes
     for (int trial = 0; trial < 32; trial++) begin
diff --git a/tests/cases/burst.hex b/tests/cases/burst.hex
index 46961ca..d30929a 100644
--- a/tests/cases/burst.hex
+++ b/tests/cases/burst.hex
@@ -6411,17 +6411,17 @@
 0100000018000000
 000000000000000f
 0300000a18000400
-000000ff0000000f
+00000fff0000000f
 0300000c60000400
-000000ff0000002f
+00000fff0000002f
 0100000ca0000400
 0000000000000020
 0300000d60000400
-000000ff0000000f
+00000fff0000000f
 0100001318000000
 0000000000000000
 0300001720000400
-000000ff00000000
+00000fff00000000
 0000500000fd0046
 0000508001390297
 00005100ffeb01bc
diff --git a/tests/cases/disable.hex b/tests/cases/disable.hex
index 5a91e9e..5a9ee57 100644
--- a/tests/cases/disable.hex
+++ b/tests/cases/disable.hex
@@ -10511,7 +10511,7 @@
 0200000c88095000
 00000000c0004000
 0300000ca8000400
-000000ff0000000f
+00000fff0000000f
 0100000cc8000000
 000000000000000f
 0100000da8000000
@@ -10521,9 +10521,9 @@
 0200000de8121400
 0000000000100100
 0300000e08000400
-000000ff0000000f
+00000fff0000000f
 0300001194000400
-000000ff0000000b
+00000fff0000000b
 01000011b40a2000
 000000008000cc0c
 01000011d40a2400
@@ -10553,11 +10553,11 @@
 01000013a8000000
 000000000000000f
 0300001518000400
-000000ff0000000f
+00000fff0000000f
 0100002318000000
 0000000000000000
 0300002720000400
-000000ff00000000
+00000fff00000000
 00003000ff2a0136
 00003080fceb05b9
 00003100fee90239
diff --git a/tests/cases/enable.hex b/tests/cases/enable.hex
index 3a291d0..15e4545 100644
--- a/tests/cases/enable.hex
+++ b/tests/cases/enable.hex
@@ -5901,7 +5901,7 @@
 0100000048000000
 0000000000000006
 0300000088000400
-000000ff00000004
+00000fff00000004
 01000000d8000000
 0000000000000007
 01000000f8000000
@@ -5909,19 +5909,19 @@
 02000001180b1c00
 00000000c0001234
 0300000158000400
-000000ff00000007
+00000fff00000007
 03000001e0000400
-000000ff0000000f
+00000fff0000000f
 0100000638000000
 000000000000000f
 01000006f8000000
 000000000000000f
 0300000c60000400
-000000ff0000000f
+00000fff0000000f
 0100001118000000
 0000000000000000
 0300001520000400
-000000ff00000000
+00000fff00000000
 00005000034900b4
 00005080fe920016
 00005100014cfd1b
diff --git a/tests/cases/rate.hex b/tests/cases/rate.hex
index dc21788..01eb38e 100644
--- a/tests/cases/rate.hex
+++ b/tests/cases/rate.hex
@@ -5899,26 +5899,26 @@
 0100000018000000
 000000000000000f
 0300000360000400
-000000ff0000000f
+00000fff0000000f
 0300000960000400
-000000ff0000008f
+00000fff0000008f
 01000009a0000400
 00000000000000ff
 03000009e0000400
-000000ff0000000f
+00000fff0000000f
 0300000d60000400
-000000ff000000cf
+00000fff000000cf
 0100000da0000400
 00000000000000f0
 0300000e60000400
-000000ff0000000f
+00000fff0000000f
 0300000fa0000400
-000000ff0000002f
+00000fff0000002f
 0100000fe0000400
 0000000000000020
 0300001060000400
-000000ff0000000f
+00000fff0000000f
 0100001118000000
 0000000000000000
 0300001520000400
-000000ff00000000
+00000fff00000000
diff --git a/tests/cases/scale.hex b/tests/cases/scale.hex
index 09e9824..04f8b7c 100644
--- a/tests/cases/scale.hex
+++ b/tests/cases/scale.hex
@@ -12043,41 +12043,41 @@
 0100000018000000
 000000000000000f
 0300000a28000400
-000000ff0000000f
+00000fff0000000f
 0100000ce4000400
 0000000000000f00
 03000010e0000400
-000000ff0000000f
+00000fff00000a0f
 0100001160000400
 0000000000000200
 0100001418000000
 0000000000000007
 03000016e4000400
-000000f700000007
+00000ff700000807
 010000170c000400
 0000000000000800
 03000017e0000400
-000000ff00000007
+00000fff00000007
 0100001818000000
 000000000000000f
 0300001900000400
-000000ff0000000f
+00000fff0000000f
 0300001db0000400
-000000ff0000000f
+00000fff0000040f
 0300002260000400
-000000ff0000000f
+00000fff0000060f
 01000022a0000400
 0000000000000600
 03000027d8000400
-000000ff0000000f
+00000fff0000080f
 0100002818000000
 0000000000000000
 0300002c20000400
-000000ff00000000
+00000fff00000800
 0100002c60000400
 0000000000000ff0
 0300002ca0000400
-000000ff00000000
+00000fff00000000
 0000300000020005
 00003080fbc40000
 000031010002fffb
diff --git a/tests/cases/tone.hex b/tests/cases/tone.hex
index da49add..f14e739 100644
--- a/tests/cases/tone.hex
+++ b/tests/cases/tone.hex
@@ -6925,7 +6925,7 @@
 0100001518000000
 0000000000000000
 0300001920000400
-000000ff00000000
+00000fff00000000
 0000300100030001
 0000308300000000
 00003105fffe0004
diff --git a/tests/cases/workload.hex b/tests/cases/workload.hex
index 9c2fc37..9e24904 100644
--- a/tests/cases/workload.hex
+++ b/tests/cases/workload.hex
@@ -8203,13 +8203,13 @@
 0100000018000000
 000000000000000f
 0300000660000400
-000000ff0000000f
+00000fff0000000f
 0300001460000400
-000000ff0000000f
+00000fff0000000f
 0100001918000000
 0000000000000000
 0300001d20000400
-000000ff00000000
+00000fff00000000
 00003000fbc3ff30
 00003080007f00ef
 00003100fdf00191
