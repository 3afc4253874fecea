// The iterate register file holds the current vectors V and the products
// W = Rq V of one pass in flops. The lanes read V through the broadcast tag and
// write W back one row at a time, while the QR normalizer reads W and writes the
// finished columns into V. Alongside W it keeps each column's OR of magnitude
// counts for the QR column shift, and the diagonal of Rq seen in the first pass.
module pwg_iterate_rf #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    scan_en,

  // pass control
  input  logic                    v0_load,
  input  logic                    pass_first,

  // entry broadcast
  input  logic                    bc_valid,
  input  logic [17:0]             bc_re,
  input  logic [7:0]              bc_tag,

  // lane write-back and V read
  input  logic [LANES-1:0]        wb_valid,
  input  logic [LANES-1:0][2:0]   wb_row,
  input  logic [LANES-1:0][1:0]   wb_col,
  input  logic [LANES-1:0][35:0]  wb_re,
  input  logic [LANES-1:0][35:0]  wb_im,
  output logic [LANES-1:0][15:0]  lane_v_re,
  output logic [LANES-1:0][15:0]  lane_v_im,

  // QR normalizer
  input  logic [2:0]              qr_w_row,
  input  logic [1:0]              qr_w_col,
  output logic [35:0]             qr_w_re,
  output logic [35:0]             qr_w_im,
  input  logic [2:0]              qr_v_rd_row,
  input  logic [1:0]              qr_v_rd_col,
  output logic [15:0]             qr_v_rd_re,
  output logic [15:0]             qr_v_rd_im,
  input  logic                    qr_v_wr_valid,
  input  logic [2:0]              qr_v_wr_row,
  input  logic [1:0]              qr_v_wr_col,
  input  logic [15:0]             qr_v_wr_re,
  input  logic [15:0]             qr_v_wr_im,
  output logic [3:0][34:0]        w_mask,
  output logic [143:0]            diag,

  // every component of V, for the result file
  output logic [1023:0]           v_all
);

  localparam int ROWS = 8;
  localparam int COLUMNS = 4;
  localparam logic [15:0] V0_VALUE = 16'd11585;

  function automatic logic [34:0] magnitude(input logic [35:0] value);
    return value[34:0] ^ {35{value[35]}};
  endfunction

  // entries by index {row, column}
  logic [ROWS*COLUMNS-1:0][15:0] v_re;
  logic [ROWS*COLUMNS-1:0][15:0] v_im;
  logic [ROWS*COLUMNS-1:0][35:0] w_re;
  logic [ROWS*COLUMNS-1:0][35:0] w_im;

  // lane write-back per column
  logic [COLUMNS-1:0]             column_write;
  logic [COLUMNS-1:0][2:0]        column_row;
  logic [COLUMNS-1:0][35:0]       column_re;
  logic [COLUMNS-1:0][35:0]       column_im;

  always_comb begin
    column_write = '0;
    column_row = '0;
    column_re = '0;
    column_im = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int l = 0; l < LANES; l++) begin
        if (wb_valid[l] && wb_col[l] == 2'(c)) begin
          column_write[c] = 1'b1;
          column_row[c] = column_row[c] | wb_row[l];
          column_re[c] = column_re[c] | wb_re[l];
          column_im[c] = column_im[c] | wb_im[l];
        end
      end
    end
  end

  // V and W entries, each behind its own clock gate
  for (genvar i = 0; i < ROWS; i++) begin : gen_row
    for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
      logic        v_write;
      logic        v_clk;
      logic [15:0] v_re_q;
      logic [15:0] v_im_q;
      logic        w_write;
      logic        w_clk;
      logic [35:0] w_re_q;
      logic [35:0] w_im_q;

      assign v_write = v0_load | (qr_v_wr_valid & (qr_v_wr_row == 3'(i)) & (qr_v_wr_col == 2'(c)));

      pwg_clock_gate u_v_gate (
        .clk         (clk),
        .enable      (v_write),
        .test_enable (scan_en),
        .gated_clk   (v_clk)
      );

      // V0 is the Hadamard column c scaled to 11585, with no imaginary part.
      always_ff @(posedge v_clk) begin
        if (v0_load) begin
          v_re_q <= (^3'(i & c)) ? -V0_VALUE : V0_VALUE;
          v_im_q <= '0;
        end else begin
          v_re_q <= qr_v_wr_re;
          v_im_q <= qr_v_wr_im;
        end
      end

      assign v_re[COLUMNS*i+c] = v_re_q;
      assign v_im[COLUMNS*i+c] = v_im_q;

      assign w_write = column_write[c] & (column_row[c] == 3'(i));

      pwg_clock_gate u_w_gate (
        .clk         (clk),
        .enable      (w_write),
        .test_enable (scan_en),
        .gated_clk   (w_clk)
      );

      always_ff @(posedge w_clk) begin
        w_re_q <= column_re[c];
        w_im_q <= column_im[c];
      end

      assign w_re[COLUMNS*i+c] = w_re_q;
      assign w_im[COLUMNS*i+c] = w_im_q;
    end
  end

  // magnitude masks, restarted by row 0 of each column
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_mask
    logic        mask_clk;
    logic [34:0] mask;

    pwg_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (column_write[c]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (column_row[c] == 3'd0) begin
        mask <= magnitude(column_re[c]) | magnitude(column_im[c]);
      end else begin
        mask <= mask | magnitude(column_re[c]) | magnitude(column_im[c]);
      end
    end

    assign w_mask[c] = mask;
  end

  // diagonal of Rq, taken from the broadcast in the first pass
  for (genvar p = 0; p < ROWS; p++) begin : gen_diag
    logic        diag_write;
    logic        diag_clk;
    logic [17:0] value;

    assign diag_write = bc_valid & pass_first & (bc_tag[5:3] == 3'(p)) & (bc_tag[2:0] == 3'(p));

    pwg_clock_gate u_diag_gate (
      .clk         (clk),
      .enable      (diag_write),
      .test_enable (scan_en),
      .gated_clk   (diag_clk)
    );

    always_ff @(posedge diag_clk) begin
      value <= bc_re;
    end

    assign diag[18*p +: 18] = value;
  end

  // lane V read: component j of column sweep * LANES + l
  for (genvar l = 0; l < LANES; l++) begin : gen_lane_read
    logic [3:0] column;
    logic [2:0] row;

    assign column = 4'(bc_tag[7:6]) * 4'(LANES) + 4'(l);
    assign row = bc_tag[2:0];

    always_comb begin
      if (column < 4'd4) begin
        lane_v_re[l] = v_re[{row, column[1:0]}];
        lane_v_im[l] = v_im[{row, column[1:0]}];
      end else begin
        lane_v_re[l] = '0;
        lane_v_im[l] = '0;
      end
    end
  end

  // QR reads
  assign qr_w_re = w_re[{qr_w_row, qr_w_col}];
  assign qr_w_im = w_im[{qr_w_row, qr_w_col}];
  assign qr_v_rd_re = v_re[{qr_v_rd_row, qr_v_rd_col}];
  assign qr_v_rd_im = v_im[{qr_v_rd_row, qr_v_rd_col}];

  // V by column, in the weight port's component order
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_all_column
    for (genvar i = 0; i < ROWS; i++) begin : gen_all_row
      assign v_all[256*c + 32*i +: 16] = v_re[COLUMNS*i+c];
      assign v_all[256*c + 32*i + 16 +: 16] = v_im[COLUMNS*i+c];
    end
  end

endmodule
