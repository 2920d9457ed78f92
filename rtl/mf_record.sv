module mf_record
  import mf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic checks_armed,
  input  logic test_mode,
  input  logic pass_done,
  input  logic [TILES*(RUN_BITS+DISTANCE_BITS+ROW_BITS)-1:0] block_fields,
  input  logic [3:0] pass_blocks,
  input  logic pass_stream_end,
  input  logic marker_arrival,
  input  logic record_accept,
  output logic record_valid,
  output logic record_bypass_only,
  output logic [31:0] record_data,
  output logic record_idle
);

  localparam int FIELD_BITS = RUN_BITS + DISTANCE_BITS + ROW_BITS;
  localparam int BLOCK_BITS = $clog2(TILES);
  localparam int PAD_BITS = 32 - FIELD_BITS - BLOCK_BITS - 2;
  localparam logic [31:0] MARKER_RECORD = {{PAD_BITS{1'b0}}, 1'b1, 1'b1, {BLOCK_BITS{1'b0}}, {FIELD_BITS{1'b0}}};

  logic staging_clk;
  logic [FIELD_BITS-1:0] staging [TILES];
  logic emit_busy;
  logic [BLOCK_BITS-1:0] emit_index;
  logic [BLOCK_BITS-1:0] emit_last;
  logic emit_stream_end;
  logic [3:0] markers_pending;
  logic [BLOCK_BITS-1:0] pass_last;
  logic first_is_last;
  logic marker_taken;

  assign pass_last = BLOCK_BITS'(pass_blocks - 4'd1);
  assign first_is_last = pass_blocks == 4'd1;

  // record offer
  // Block 0 is offered straight from the best update, one cycle before staging holds it. Only the output queue can take it then.
  always_comb begin
    record_valid = 1'b0;
    record_bypass_only = 1'b0;
    record_data = MARKER_RECORD;
    if (pass_done) begin
      record_valid = pass_blocks != '0;
      record_bypass_only = 1'b1;
      record_data = {{PAD_BITS{1'b0}}, 1'b0, pass_stream_end && first_is_last, {BLOCK_BITS{1'b0}}, block_fields[FIELD_BITS-1:0]};
    end else if (emit_busy) begin
      record_valid = 1'b1;
      record_data = {{PAD_BITS{1'b0}}, 1'b0, emit_stream_end && emit_index == emit_last, emit_index, staging[emit_index]};
    end else if (markers_pending != '0) begin
      record_valid = 1'b1;
    end
  end

  assign marker_taken = !pass_done && !emit_busy && markers_pending != '0 && record_accept;
  assign record_idle = !emit_busy && markers_pending == '0;

  mf_clock_gate u_staging_gate (
    .clk(clk),
    .enable(pass_done),
    .test_mode(test_mode),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    for (int b = 0; b < TILES; b++) begin
      staging[b] <= block_fields[b*FIELD_BITS +: FIELD_BITS];
    end
    emit_last <= pass_last;
    emit_stream_end <= pass_stream_end;
  end

  // emission sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_busy <= 1'b0;
      emit_index <= '0;
    end else if (pass_done) begin
      if (record_accept) begin
        emit_busy <= !first_is_last;
        emit_index <= BLOCK_BITS'(1);
      end else begin
        emit_busy <= pass_blocks != '0;
        emit_index <= '0;
      end
    end else if (emit_busy && record_accept) begin
      emit_busy <= emit_index != emit_last;
      emit_index <= emit_index + BLOCK_BITS'(1);
    end
  end

  // markers wait behind the records of earlier passes
  always_ff @(posedge clk) begin
    if (!rst_n)
      markers_pending <= '0;
    else if (marker_arrival && !marker_taken)
      markers_pending <= markers_pending + 4'd1;
    else if (!marker_arrival && marker_taken)
      markers_pending <= markers_pending - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      pass_after_records: assert (!pass_done || record_idle);
      marker_beside_pass: assert (!(pass_done && marker_arrival));
      markers_bounded: assert (!(marker_arrival && markers_pending == 4'hF));
    end
  end

endmodule
