// Sample writer and frame schedule

module pfb_sample_writer
  import pfb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [1:0]  smp_beam,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic [3:0]  enable,

  input  logic        fir_hist_csb,
  input  logic [7:0]  fir_hist_addr,

  output logic [2:0]  hist_csb,
  output logic [3:0]  hist_wmask,
  output logic [7:0]  hist_addr,
  output logic [31:0] hist_din,

  output logic        cut_valid,
  output logic [1:0]  cut_beam,
  output logic [8:0]  cut_newest,
  output frame_tag_t  cut_tag,
  output logic [3:0]  live,
  output logic [3:0]  rate_error
);

  localparam logic [8:0] LAST_INDEX = 9'(RING - 1);
  localparam logic [5:0] HOP_COUNT = 6'(HOP);

  // input registers
  logic        in_valid;
  logic [1:0]  in_beam;
  logic [15:0] in_sample;
  logic        prev_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_beam <= '0;
      prev_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_beam <= smp_beam;
      prev_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sample <= {smp_i, smp_q};
  end

  // round counter
  logic [7:0] round_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_count <= '0;
    end else begin
      round_count <= round_count + 8'd1;
    end
  end

  // ring position of the sample in the input register
  logic [8:0] newest [BEAMS];
  logic [8:0] write_index;
  logic       accept;

  assign write_index = (newest[in_beam] == LAST_INDEX) ? 9'd0 : newest[in_beam] + 9'd1;
  assign accept = in_valid && live[in_beam];

  // frame of the current cut
  logic       full [BEAMS];
  logic [1:0] frame_count [BEAMS];
  logic       slot_cut;
  logic [1:0] slot_beam;
  logic       slot_enabled;
  logic       slot_was_live;
  logic       slot_written;
  logic       slot_full;
  frame_tag_t slot_tag;

  assign slot_cut = round_count[5:0] == 6'd0;
  assign slot_beam = round_count[7:6];
  assign slot_enabled = enable[slot_beam];
  assign slot_was_live = live[slot_beam];
  assign slot_written = accept && in_beam == slot_beam;
  assign slot_full = full[slot_beam] || (slot_written && write_index == LAST_INDEX);

  assign slot_tag.live = slot_enabled;
  assign slot_tag.emit = slot_enabled && slot_was_live && slot_full;
  assign slot_tag.first = slot_enabled && !slot_was_live;
  assign slot_tag.count = (slot_enabled && slot_was_live) ? frame_count[slot_beam] + 2'd1 : 2'd0;

  // cut outputs, valid with cut_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
      cut_beam <= '0;
      cut_newest <= '0;
      cut_tag <= '0;
    end else begin
      cut_valid <= slot_cut;
      cut_beam <= slot_beam;
      cut_newest <= slot_written ? write_index : newest[slot_beam];
      cut_tag <= slot_tag;
    end
  end

  // per-beam ring pointer, fill, frame count and rate checks
  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic cut;
    logic sample;
    logic written;
    logic hop_error;
    logic [5:0] hop_count;

    assign cut = slot_cut && slot_beam == 2'(b);
    assign sample = in_valid && in_beam == 2'(b);
    assign written = sample && live[b];

    // The window closes with the sample in the input register, which was
    // accepted at the edge before the cut.
    assign hop_error = sample ? hop_count != HOP_COUNT - 6'd1 : hop_count != HOP_COUNT;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live[b] <= 1'b0;
        newest[b] <= '0;
        full[b] <= 1'b0;
        frame_count[b] <= '0;
        hop_count <= '0;
        rate_error[b] <= 1'b0;
      end else begin
        // restart the ring at the enable cut
        if (cut && enable[b] && !live[b]) begin
          newest[b] <= LAST_INDEX;
          full[b] <= 1'b0;
        end else if (written) begin
          newest[b] <= write_index;
          full[b] <= full[b] || write_index == LAST_INDEX;
        end

        if (cut) begin
          live[b] <= enable[b];
          frame_count[b] <= slot_tag.count;
        end

        // count accepted samples between cuts, saturating
        if (cut) begin
          hop_count <= '0;
        end else if (sample && hop_count != 6'h3f) begin
          hop_count <= hop_count + 6'd1;
        end

        rate_error[b] <= (cut && live[b] && hop_error) || (sample && prev_valid);
      end
    end
  end

  // history write, held one cycle while the FIR reads the same word
  logic [2:0]  write_select;
  logic        write_upper;
  logic [7:0]  write_addr;
  logic [15:0] write_sample;
  logic        collide;
  logic        held;

  // The FIR's address register is loaded at the same edge as the write
  // registers, so the compare sees the word that the macro reads next.
  assign collide = !fir_hist_csb && fir_hist_addr == write_addr;

  // A held write keeps its registers against a sample accepted one edge
  // later. That sample comes outside the input contract and its beam is
  // flagged, so it is dropped rather than the held sample of a beam that
  // kept the contract.
  assign held = collide && write_select != 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      write_upper <= 1'b0;
      write_addr <= '0;
    end else if (accept && !held) begin
      write_select <= 3'b001 << write_index[8:7];
      write_upper <= write_index[6];
      write_addr <= {in_beam, write_index[5:0]};
    end else if (!collide) begin
      write_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !held) begin
      write_sample <= in_sample;
    end
  end

  assign hist_csb = ~(write_select & {3{!collide}});
  assign hist_wmask = {write_upper, write_upper, !write_upper, !write_upper};
  assign hist_addr = write_addr;
  assign hist_din = {write_sample, write_sample};

endmodule
