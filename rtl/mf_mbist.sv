module mf_mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic request_pulse,
  input  logic engine_idle,
  output logic running,
  output logic done_pulse,
  output logic [7:0] status,
  output logic bist_select,
  output logic bist_ce_window0,
  output logic bist_ce_window1,
  output logic bist_ce_stage,
  output logic bist_ce_record,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic bist_data_ones,
  input  logic [255:0] rdata_window0,
  input  logic [255:0] rdata_window1,
  input  logic [63:0] rdata_stage,
  input  logic [31:0] rdata_record
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN,
    FINISH
  } state_t;

  // march elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state;
  logic [2:0] element;
  logic [7:0] address;
  logic write_phase;
  logic request_last;
  logic pending;
  logic idle_q;
  logic done;
  logic [3:0] fail;
  logic [3:0] check;
  logic expect_ones;

  logic request_edge;
  logic start;
  logic descending;
  logic next_descending;
  logic element_reads;
  logic element_writes;
  logic read_ones;
  logic write_ones;
  logic window_range;
  logic access;
  logic reading;
  logic last_address;
  logic element_done;
  logic [3:0] mismatch;

  // Only a rising request counts. The reset takes the request's level, so that a request
  // still standing on the tck side is not taken again as a new one.
  assign request_edge = request_pulse & ~request_last;
  // Idle is registered to keep the core's long status logic off the start path. It is taken only
  // while a request was already pending, because in_tready then stays low outside a stream and
  // no beat can open one in the cycle the run starts.
  assign start = (state == IDLE) && pending && idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_last <= request_pulse;
      idle_q <= 1'b0;
      pending <= 1'b0;
    end else begin
      request_last <= request_pulse;
      idle_q <= engine_idle & pending;
      pending <= (pending & ~start) | (request_edge & (state == IDLE));
    end
  end

  // element decode
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign element_reads = (element != 3'd0);
  assign element_writes = (element != LAST_ELEMENT);
  assign read_ones = (element == 3'd2) || (element == 3'd4);
  assign write_ones = (element == 3'd1) || (element == 3'd3);
  assign last_address = descending ? (address == 8'd0) : (address == 8'hFF);
  assign element_done = last_address && (write_phase || !element_writes);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= MARCH;
          element <= 3'd0;
          address <= 8'd0;
          write_phase <= 1'b1;
        end
        MARCH: begin
          if (element_done) begin
            if (element == LAST_ELEMENT) begin
              state <= DRAIN;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 8'hFF : 8'd0;
              write_phase <= 1'b0;
            end
          end else if (element_reads && element_writes && !write_phase) begin
            write_phase <= 1'b1;
          end else begin
            address <= descending ? address - 8'd1 : address + 8'd1;
            write_phase <= !element_reads;
          end
        end
        DRAIN: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // sram side
  assign access = (state == MARCH);
  assign reading = access && !write_phase;
  assign window_range = (address[7:6] == 2'b00);

  assign bist_select = (state == MARCH) || (state == DRAIN);
  assign bist_we = access && write_phase;
  assign bist_addr = address;
  assign bist_data_ones = write_ones;
  assign bist_ce_window0 = access && window_range;
  assign bist_ce_window1 = access && window_range;
  assign bist_ce_stage = access;
  assign bist_ce_record = access;

  // compare, one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 4'd0;
      expect_ones <= 1'b0;
    end else begin
      check <= {reading, reading, reading && window_range, reading && window_range};
      expect_ones <= read_ones;
    end
  end

  assign mismatch[0] = |(rdata_window0 ^ {256{expect_ones}});
  assign mismatch[1] = |(rdata_window1 ^ {256{expect_ones}});
  assign mismatch[2] = |(rdata_stage ^ {64{expect_ones}});
  assign mismatch[3] = |(rdata_record ^ {32{expect_ones}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 4'd0;
      done <= 1'b0;
    end else if (start) begin
      fail <= 4'd0;
      done <= 1'b0;
    end else begin
      fail <= fail | (check & mismatch);
      if (state == FINISH) begin
        done <= 1'b1;
      end
    end
  end

  // status
  assign running = (state != IDLE);
  assign done_pulse = (state == FINISH);
  assign status = {pending, fail, |fail, done, running};

endmodule
