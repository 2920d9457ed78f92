module mf_config
  import mf_pkg::*;
(
  // address bits 1:0, data bits above 5, wstrb 3:1 and the mbist copy of busy are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic lite_clk,
  input  logic rst_n,
  input  logic port_open,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic cfg_enable,
  output logic [5:0] cfg_min_len,
  input  logic [8:0] status_mbist,
  input  logic status_busy,
  input  logic [31:0] pass_count,
  input  logic [31:0] record_count,
  input  logic [7:0] id_version
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_MIN_LEN = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_PASSES = 10'h004;
  localparam logic [9:0] WORD_RECORDS = 10'h005;

  logic aw_held;
  logic [9:0] aw_word;
  logic w_held;
  logic [5:0] w_data;
  logic w_byte0;
  logic b_valid;
  logic [1:0] b_resp;
  logic ar_held;
  logic [9:0] ar_word;
  logic r_valid;
  logic [1:0] r_resp;
  logic [31:0] r_data;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_go;
  logic read_go;
  logic min_len_legal;
  logic [1:0] write_resp;
  logic [31:0] read_value;
  logic [1:0] read_resp;

  // handshakes
  assign s_axil_awready = port_open & ~aw_held & ~b_valid;
  assign s_axil_wready = port_open & ~w_held & ~b_valid;
  assign s_axil_arready = port_open & ~ar_held & ~r_valid;
  assign s_axil_bvalid = port_open & b_valid;
  assign s_axil_bresp = b_resp;
  assign s_axil_rvalid = port_open & r_valid;
  assign s_axil_rresp = r_resp;
  assign s_axil_rdata = r_data;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  // a write runs one cycle after its last part is taken, and a read one cycle after its address,
  // so a read taken in the same cycle as a write samples the register before the write
  assign write_go = aw_held & w_held;
  assign read_go = ar_held;

  // write response
  assign min_len_legal = (w_data >= 6'(MIN_LEN_RESET)) && (w_data <= 6'(MIN_LEN_MAX));

  always_comb begin
    case (aw_word)
      WORD_CTRL: write_resp = RESP_OKAY;
      WORD_MIN_LEN: write_resp = (w_byte0 && !min_len_legal) ? RESP_SLVERR : RESP_OKAY;
      WORD_ID, WORD_STATUS, WORD_PASSES, WORD_RECORDS: write_resp = RESP_SLVERR;
      default: write_resp = RESP_DECERR;
    endcase
  end

  // read data
  always_comb begin
    read_resp = RESP_OKAY;
    case (ar_word)
      WORD_ID: read_value = {ID_VALUE[31:16], id_version, ID_VALUE[7:0]};
      WORD_CTRL: read_value = {31'd0, cfg_enable};
      WORD_MIN_LEN: read_value = {26'd0, cfg_min_len};
      WORD_STATUS: read_value = {23'd0, status_mbist[8:1], status_busy};
      WORD_PASSES: read_value = pass_count;
      WORD_RECORDS: read_value = record_count;
      default: begin
        read_value = 32'd0;
        read_resp = RESP_DECERR;
      end
    endcase
  end

  // write channel
  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
      b_resp <= RESP_OKAY;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (write_go) begin
        aw_held <= 1'b0;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end else if (write_go) begin
        w_held <= 1'b0;
      end
      if (write_go) begin
        b_valid <= 1'b1;
        b_resp <= write_resp;
      end else if (s_axil_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  // address words above the map decode as outside it
  always_ff @(posedge lite_clk) begin
    if (aw_take) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axil_wdata[5:0];
      w_byte0 <= s_axil_wstrb[0];
    end
  end

  // registers
  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_min_len <= 6'(MIN_LEN_RESET);
    end else if (write_go && w_byte0) begin
      if (aw_word == WORD_CTRL) begin
        cfg_enable <= w_data[0];
      end
      if (aw_word == WORD_MIN_LEN && min_len_legal) begin
        cfg_min_len <= w_data;
      end
    end
  end

  // read channel
  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      r_valid <= 1'b0;
      r_resp <= RESP_OKAY;
      r_data <= 32'd0;
    end else begin
      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (read_go) begin
        ar_held <= 1'b0;
      end
      if (read_go) begin
        r_valid <= 1'b1;
        r_resp <= read_resp;
        r_data <= read_value;
      end else if (s_axil_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (ar_take) begin
      ar_word <= s_axil_araddr[11:2];
    end
  end

endmodule
