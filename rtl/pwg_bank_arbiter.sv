// The bank arbiter owns the eight covariance banks. Each cycle it gives every
// bank to at most one requester, in the order clear, updater, register read and
// iteration read, and registers the chosen access beside the macro. Read data
// is registered per bank and then selected for its requester. The iteration's
// word is rounded to 18 bits, clipped and conjugated on its way to the
// broadcast register that feeds the MAC lanes.
module pwg_bank_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // post-reset clear
  input  logic        clr_valid,
  input  logic [7:0]  clr_addr,

  // updater
  input  logic        upd_rd_valid,
  input  logic [2:0]  upd_rd_bank,
  input  logic [7:0]  upd_rd_addr,
  output logic [63:0] upd_rd_data,
  input  logic        upd_wr_valid,
  input  logic [2:0]  upd_wr_bank,
  input  logic [7:0]  upd_wr_addr,
  input  logic [63:0] upd_wr_data,
  input  logic        upd_sh_valid,
  input  logic [2:0]  upd_sh_bank,
  input  logic [7:0]  upd_sh_addr,
  input  logic [63:0] upd_sh_data,

  // register port read
  input  logic        reg_rd_valid,
  input  logic [2:0]  reg_rd_bank,
  input  logic [7:0]  reg_rd_addr,
  output logic        reg_rd_grant,
  output logic        reg_rd_done,
  output logic [63:0] reg_rd_data,

  // iteration read
  input  logic        it_rd_valid,
  input  logic [2:0]  it_rd_bank,
  input  logic [7:0]  it_rd_addr,
  input  logic        it_conj,
  input  logic [7:0]  it_tag,
  input  logic [3:0]  it_shift,
  output logic        it_grant,

  // entry broadcast to the lanes
  output logic        bc_valid,
  output logic [17:0] bc_re,
  output logic [17:0] bc_im,
  output logic [7:0]  bc_tag
);

  localparam int BANKS = 8;

  localparam logic [17:0] ENTRY_LIMIT = 18'd131071;

  // q(x) of one component, negated on the way when the entry is conjugated.
  // Negation is folded in as rshift(~x, s), or ~x + 1 for s = 0, and the
  // symmetric clip is tested on the shifted value before the rounding bit is
  // added, so no intermediate leaves 32 bits.
  function automatic logic [17:0] quantize(input logic [31:0] value, input logic negate, input logic [3:0] shift);
    logic [31:0] operand;
    logic [31:0] shifted;
    logic [15:0] round_bits;
    logic        round;
    logic        high_zero;
    logic        high_ones;
    logic        low_ones;
    logic        low_zero;
    logic        positive_clip;
    logic        negative_clip;
    operand = value ^ {32{negate}};
    shifted = $signed(operand) >>> shift;
    round_bits = {operand[14:0], negate};
    round = round_bits[shift];
    high_zero = shifted[31:17] == 15'd0;
    high_ones = shifted[31:17] == {15{1'b1}};
    low_ones = shifted[16:0] == {17{1'b1}};
    low_zero = shifted[16:0] == 17'd0;
    positive_clip = (~shifted[31] & ~high_zero) | (round & high_zero & low_ones);
    negative_clip = (shifted[31] & ~high_ones) | (~round & high_ones & low_zero);
    if (positive_clip) begin
      return ENTRY_LIMIT;
    end
    if (negative_clip) begin
      return -ENTRY_LIMIT;
    end
    return shifted[17:0] + 18'(round);
  endfunction

  // bank selection
  logic [BANKS-1:0] upd_read_hit;
  logic [BANKS-1:0] upd_home_hit;
  logic [BANKS-1:0] upd_shadow_hit;
  logic [BANKS-1:0] updater_hit;
  logic [BANKS-1:0] reg_hit;
  logic [BANKS-1:0] it_hit;
  logic [BANKS-1:0] request;
  logic [BANKS-1:0] write;

  for (genvar b = 0; b < BANKS; b++) begin : gen_hit
    assign upd_read_hit[b] = upd_rd_valid & (upd_rd_bank == 3'(b));
    assign upd_home_hit[b] = upd_wr_valid & (upd_wr_bank == 3'(b));
    assign upd_shadow_hit[b] = upd_sh_valid & (upd_sh_bank == 3'(b));
    assign updater_hit[b] = upd_read_hit[b] | upd_home_hit[b] | upd_shadow_hit[b];
    assign reg_hit[b] = reg_rd_valid & (reg_rd_bank == 3'(b));
    assign it_hit[b] = it_rd_valid & (it_rd_bank == 3'(b));
  end

  assign reg_rd_grant = reg_rd_valid & ~clr_valid & ~updater_hit[reg_rd_bank];
  assign it_grant = it_rd_valid & ~clr_valid & ~updater_hit[it_rd_bank] & ~reg_hit[it_rd_bank];

  // bank registers beside each macro
  logic [BANKS-1:0][63:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [7:0]  selected_address;
    logic        ce;
    logic        we;
    logic [7:0]  address;
    logic        read_out;
    logic        wdata_clk;
    logic        data_clk;
    logic [63:0] wdata;
    logic [63:0] rdata;
    logic [63:0] data;

    assign request[b] = clr_valid | updater_hit[b] | (reg_rd_grant & reg_hit[b]) | (it_grant & it_hit[b]);
    assign write[b] = clr_valid | upd_home_hit[b] | upd_shadow_hit[b];

    always_comb begin
      if (clr_valid) begin
        selected_address = clr_addr;
      end else if (upd_read_hit[b]) begin
        selected_address = upd_rd_addr;
      end else if (upd_home_hit[b]) begin
        selected_address = upd_wr_addr;
      end else if (upd_shadow_hit[b]) begin
        selected_address = upd_sh_addr;
      end else if (reg_hit[b]) begin
        selected_address = reg_rd_addr;
      end else begin
        selected_address = it_rd_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce <= 1'b0;
        we <= 1'b0;
        read_out <= 1'b0;
      end else begin
        ce <= request[b];
        we <= write[b];
        read_out <= ce & ~we;
      end
    end

    // The address is only looked at with ce, so it loads every cycle.
    always_ff @(posedge clk) begin
      address <= selected_address;
    end

    pwg_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write[b]),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      if (clr_valid) begin
        wdata <= '0;
      end else if (upd_home_hit[b]) begin
        wdata <= upd_wr_data;
      end else begin
        wdata <= upd_sh_data;
      end
    end

    pwg_sram u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (wdata),
      .rdata (rdata)
    );

    // The macro output is unknown after a cycle without a read, so this
    // register loads only after one.
    pwg_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_out),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= rdata;
    end

    assign bank_data[b] = data;
  end

  // requester pipelines, three cycles to the bank read registers
  logic [2:0]       upd_bank_1;
  logic [2:0]       upd_bank_2;
  logic [BANKS-1:0] upd_select;
  logic             reg_grant_1;
  logic             reg_grant_2;
  logic [2:0]       reg_bank_1;
  logic [2:0]       reg_bank_2;
  logic [BANKS-1:0] reg_select;
  logic             it_grant_1;
  logic             it_grant_2;
  logic             it_grant_3;
  logic [2:0]       it_bank_1;
  logic [2:0]       it_bank_2;
  logic [BANKS-1:0] it_select;
  logic             it_conj_1;
  logic             it_conj_2;
  logic             it_conj_3;
  logic [7:0]       it_tag_1;
  logic [7:0]       it_tag_2;
  logic [7:0]       it_tag_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_grant_1 <= 1'b0;
      reg_grant_2 <= 1'b0;
      reg_rd_done <= 1'b0;
      it_grant_1 <= 1'b0;
      it_grant_2 <= 1'b0;
      it_grant_3 <= 1'b0;
    end else begin
      reg_grant_1 <= reg_rd_grant;
      reg_grant_2 <= reg_grant_1;
      reg_rd_done <= reg_grant_2;
      it_grant_1 <= it_grant;
      it_grant_2 <= it_grant_1;
      it_grant_3 <= it_grant_2;
    end
  end

  always_ff @(posedge clk) begin
    upd_bank_1 <= upd_rd_bank;
    upd_bank_2 <= upd_bank_1;
    upd_select <= BANKS'(1) << upd_bank_2;
    reg_bank_1 <= reg_rd_bank;
    reg_bank_2 <= reg_bank_1;
    reg_select <= BANKS'(1) << reg_bank_2;
    it_bank_1 <= it_rd_bank;
    it_bank_2 <= it_bank_1;
    it_select <= BANKS'(1) << it_bank_2;
    it_conj_1 <= it_conj;
    it_conj_2 <= it_conj_1;
    it_conj_3 <= it_conj_2;
    it_tag_1 <= it_tag;
    it_tag_2 <= it_tag_1;
    it_tag_3 <= it_tag_2;
  end

  // read hubs
  logic [63:0] it_word;

  always_comb begin
    upd_rd_data = '0;
    reg_rd_data = '0;
    it_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      upd_rd_data = upd_rd_data | (bank_data[b] & {64{upd_select[b]}});
      reg_rd_data = reg_rd_data | (bank_data[b] & {64{reg_select[b]}});
      it_word = it_word | (bank_data[b] & {64{it_select[b]}});
    end
  end

  // broadcast register
  logic broadcast_clk;

  pwg_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (it_grant_3),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= it_grant_3;
    end
  end

  always_ff @(posedge broadcast_clk) begin
    bc_re <= quantize(it_word[31:0], 1'b0, it_shift);
    bc_im <= quantize(it_word[63:32], it_conj_3, it_shift);
    bc_tag <= it_tag_3;
  end

endmodule
