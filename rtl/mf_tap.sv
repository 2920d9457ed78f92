module mf_tap
  import mf_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,
  output logic mbist_request,
  input  logic [8:0] mbist_status_sync,
  input  logic [3:0] idcode_version
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [31:0] idcode_shift;
  logic [8:0] status_shift;
  logic single_shift;
  logic select_idcode;
  logic select_status;
  logic dr_out;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // updates take the falling edge, so that they hold while tck stands at 0
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers, unused codes select bypass
  assign select_idcode = (instruction == IR_IDCODE);
  assign select_status = (instruction == IR_MBIST_STATUS);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= 32'd0;
      status_shift <= 9'd0;
      single_shift <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      idcode_shift <= {idcode_version, IDCODE_VALUE[27:0]};
      status_shift <= mbist_status_sync;
      single_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_status) begin
        status_shift <= {tdi, status_shift[8:1]};
      end
      if (!select_idcode && !select_status) begin
        single_shift <= tdi;
      end
    end
  end

  // The request is a level from the falling edge in Update-DR to the next falling edge, and it
  // stands as long as tck is stopped. The core takes its rising edge alone.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && single_shift;
    end
  end

  // serial output on the falling edge
  always_comb begin
    if (select_idcode) begin
      dr_out = idcode_shift[0];
    end else if (select_status) begin
      dr_out = status_shift[0];
    end else begin
      dr_out = single_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_out;
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
