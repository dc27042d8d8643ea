module axi_regs #(
  parameter int LANES = 4,
  parameter int BUDGET = 30000
) (
  input  logic        clk_axi,
  input  logic        gclk_axi,
  input  logic        rst_n,
  output logic        gate_enable,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        ctrl_enable,
  output logic        ctrl_adapt,
  output logic [4:0]  ctrl_mu,
  output logic        tap_req,
  output logic        tap_write,
  output logic [8:0]  tap_index,
  output logic [23:0] tap_wdata_i,
  output logic [23:0] tap_wdata_q,
  input  logic        tap_ack,
  input  logic [23:0] tap_rdata_i,
  input  logic [23:0] tap_rdata_q,
  input  logic        taps_ready,
  output logic        cnt_clear,
  input  logic [15:0] cnt_symbols,
  input  logic [15:0] cnt_corrected,
  input  logic [15:0] cnt_late,
  input  logic [15:0] cnt_dropped,
  input  logic [15:0] cnt_realign
);

  // word offsets (address bits 7:2)
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONFIG = 6'h01;
  localparam logic [5:0] WORD_CTRL = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_TAP_INDEX = 6'h04;
  localparam logic [5:0] WORD_TAP_DATA_I = 6'h05;
  localparam logic [5:0] WORD_TAP_DATA_Q = 6'h06;
  localparam logic [5:0] WORD_TAP_CMD = 6'h07;
  localparam logic [5:0] WORD_CNT_SYMBOLS = 6'h08;
  localparam logic [5:0] WORD_CNT_CORRECTED = 6'h09;
  localparam logic [5:0] WORD_CNT_LATE = 6'h0A;
  localparam logic [5:0] WORD_CNT_DROPPED = 6'h0B;
  localparam logic [5:0] WORD_CNT_REALIGN = 6'h0C;
  localparam logic [5:0] WORD_CNT_CLEAR = 6'h0D;

  localparam logic [31:0] ID_VALUE = 32'h4551_0001;
  localparam logic [15:0] CONFIG_BUDGET = 16'(BUDGET);
  localparam logic [3:0] CONFIG_LANES = 4'(LANES);
  localparam logic [31:0] CONFIG_VALUE = {CONFIG_BUDGET, 12'h000, CONFIG_LANES};

  logic        write_start;
  logic        write_ready;
  logic [5:0]  write_word;
  logic [23:0] write_data;
  logic [2:0]  write_strb;
  logic        read_start;
  logic        read_ready;
  logic [31:0] read_value;
  logic        tap_busy;
  logic [23:0] tap_data_i;
  logic [23:0] tap_data_q;

  // address bits 1:0, wdata[31:24] and wstrb[3] are outside the register map
  /* verilator lint_off UNUSEDSIGNAL */
  logic        unused_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:24], axi_wstrb[3]};

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;
  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_arready = read_ready;

  assign tap_busy = tap_req | tap_ack;
  assign tap_wdata_i = tap_data_i;
  assign tap_wdata_q = tap_data_q;

  // write channel
  // Both readies are raised for one cycle once address and data are both offered, so the two
  // channels always transfer at the same edge. Address, data and strobes are taken from the
  // pins at the edge that raises the readies, because the master holds them until then.
  assign write_start = axi_awvalid & axi_wvalid & ~write_ready & ~(axi_bvalid & ~axi_bready);

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      write_ready <= write_start;
      axi_bvalid <= write_ready | (axi_bvalid & ~axi_bready);
    end
  end

  always_ff @(posedge gclk_axi or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_data <= '0;
      write_strb <= '0;
    end else if (write_start) begin
      write_word <= axi_awaddr[7:2];
      write_data <= axi_wdata[23:0];
      write_strb <= axi_wstrb[2:0];
    end
  end

  always_ff @(posedge gclk_axi or negedge rst_n) begin
    if (!rst_n) begin
      cnt_clear <= 1'b0;
    end else begin
      cnt_clear <= write_ready & (write_word == WORD_CNT_CLEAR) & write_strb[0] & write_data[0];
    end
  end

  // read channel
  assign read_start = axi_arvalid & read_ready;

  always_comb begin
    case (axi_araddr[7:2])
      WORD_ID: read_value = ID_VALUE;
      WORD_CONFIG: read_value = CONFIG_VALUE;
      WORD_CTRL: read_value = {19'd0, ctrl_mu, 6'd0, ctrl_adapt, ctrl_enable};
      WORD_STATUS: read_value = {30'd0, tap_busy, taps_ready};
      WORD_TAP_INDEX: read_value = {23'd0, tap_index};
      WORD_TAP_DATA_I: read_value = {{8{tap_data_i[23]}}, tap_data_i};
      WORD_TAP_DATA_Q: read_value = {{8{tap_data_q[23]}}, tap_data_q};
      WORD_CNT_SYMBOLS: read_value = {16'd0, cnt_symbols};
      WORD_CNT_CORRECTED: read_value = {16'd0, cnt_corrected};
      WORD_CNT_LATE: read_value = {16'd0, cnt_late};
      WORD_CNT_DROPPED: read_value = {16'd0, cnt_dropped};
      WORD_CNT_REALIGN: read_value = {16'd0, cnt_realign};
      default: read_value = 32'd0;
    endcase
  end

  // arready is high whenever no read response is waiting, so the address goes straight from
  // the pins into the read mux and the data register
  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      read_ready <= ~(read_start | (axi_rvalid & ~axi_rready));
      axi_rvalid <= read_start | (axi_rvalid & ~axi_rready);
    end
  end

  always_ff @(posedge gclk_axi or negedge rst_n) begin
    if (!rst_n) begin
      axi_rdata <= '0;
    end else if (read_start) begin
      axi_rdata <= read_value;
    end
  end

  // clock gate enable
  // The gate is held open in reset. A simulator that only acts on a reset edge, as a two-state
  // one does when the reset starts low, then still clears the registers behind it. The gate
  // also stays open in the cycle after a write, because a TAP_CMD write can be answered by
  // tap_ack before this enable has seen tap_req.
  logic gate_open;

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= write_start | write_ready | tap_req;
    end
  end

  // The valids come straight from the pins, so that the address, data and read data registers are clocked
  // at the edge that accepts the transfer.
  assign gate_enable = gate_open | (axi_awvalid & axi_wvalid) | axi_arvalid;

  // register file
  always_ff @(posedge gclk_axi or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_adapt <= 1'b0;
      ctrl_mu <= 5'd6;
    end else if (write_ready && write_word == WORD_CTRL) begin
      if (write_strb[0]) begin
        ctrl_enable <= write_data[0];
        ctrl_adapt <= write_data[1];
      end
      if (write_strb[1]) begin
        ctrl_mu <= write_data[12:8];
      end
    end
  end

  always_ff @(posedge gclk_axi or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= '0;
    end else if (write_ready && write_word == WORD_TAP_INDEX && !tap_busy) begin
      if (write_strb[0]) begin
        tap_index[7:0] <= write_data[7:0];
      end
      if (write_strb[1]) begin
        tap_index[8] <= write_data[8];
      end
    end
  end

  // tap data, written over AXI or loaded with the result of a tap read
  always_ff @(posedge gclk_axi or negedge rst_n) begin
    if (!rst_n) begin
      tap_data_i <= '0;
      tap_data_q <= '0;
    end else if (tap_req && tap_ack && !tap_write) begin
      tap_data_i <= tap_rdata_i;
      tap_data_q <= tap_rdata_q;
    end else if (write_ready && !tap_busy) begin
      for (int b = 0; b < 3; b++) begin
        if (write_strb[b] && write_word == WORD_TAP_DATA_I) begin
          tap_data_i[8*b +: 8] <= write_data[8*b +: 8];
        end
        if (write_strb[b] && write_word == WORD_TAP_DATA_Q) begin
          tap_data_q[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // tap request
  // A command written while busy is dropped. tap_ack is only sampled here, never waited on,
  // so an AXI reset simply withdraws the request.
  always_ff @(posedge gclk_axi or negedge rst_n) begin
    if (!rst_n) begin
      tap_req <= 1'b0;
      tap_write <= 1'b0;
    end else if (tap_req && tap_ack) begin
      tap_req <= 1'b0;
    end else if (write_ready && write_word == WORD_TAP_CMD && write_strb[0] && !tap_busy) begin
      if (write_data[1] || write_data[0]) begin
        tap_req <= 1'b1;
        tap_write <= write_data[1];
      end
    end
  end

endmodule
