// Updater side of the bank arbiter, with the arbiter's register stages and eight SRAM models
module pwg_updater_bank_stub (
  input  logic        clk,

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

  output logic        conflict
);

  logic [63:0] read_register [8];
  logic [2:0]  bank_delay [3];

  // Bank sharing
  assign conflict = (upd_rd_valid && upd_wr_valid && upd_rd_bank == upd_wr_bank)
                 || (upd_rd_valid && upd_sh_valid && upd_rd_bank == upd_sh_bank)
                 || (upd_wr_valid && upd_sh_valid && upd_wr_bank == upd_sh_bank);

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;
    logic [63:0] rdata;
    logic        read_done;

    // Request registers beside the macro
    always_ff @(posedge clk) begin
      ce <= 1'b0;
      we <= 1'b0;
      if (upd_wr_valid && upd_wr_bank == 3'(b)) begin
        ce    <= 1'b1;
        we    <= 1'b1;
        addr  <= upd_wr_addr;
        wdata <= upd_wr_data;
      end else if (upd_sh_valid && upd_sh_bank == 3'(b)) begin
        ce    <= 1'b1;
        we    <= 1'b1;
        addr  <= upd_sh_addr;
        wdata <= upd_sh_data;
      end else if (upd_rd_valid && upd_rd_bank == 3'(b)) begin
        ce    <= 1'b1;
        addr  <= upd_rd_addr;
      end
    end

    fakeram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );

    // Bank read register
    always_ff @(posedge clk) begin
      read_done <= ce && !we;
      if (read_done) begin
        read_register[b] <= rdata;
      end
    end
  end

  // Read data three cycles after the request
  always_ff @(posedge clk) begin
    bank_delay[0] <= upd_rd_bank;
    bank_delay[1] <= bank_delay[0];
    bank_delay[2] <= bank_delay[1];
  end

  assign upd_rd_data = read_register[bank_delay[2]];

endmodule
