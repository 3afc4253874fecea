// Dot product sum of conj(q_i) * u_i of one projection, and its rho
module pwg_qr_dot (
  input  logic        clk,
  input  logic        valid,
  input  logic        first,
  input  logic [27:0] u_re,
  input  logic [27:0] u_im,
  input  logic [15:0] q_re,
  input  logic [15:0] q_im,
  output logic [27:0] rho_re,
  output logic [27:0] rho_im
);

  // The sum stays in carry-save form until the last term, and starts from
  // 2^14, so that rho = rshift(sum, 15) is a plain cut of its carry-propagate
  // add. Only bits 42 to 15 of the sum reach rho, so it is kept modulo 2^43.
  localparam int WIDTH = 43;
  localparam logic [WIDTH-1:0] ROUNDING = 43'h4000;

  logic [WIDTH-1:0] sum_re;
  logic [WIDTH-1:0] carry_re;
  logic [WIDTH-1:0] sum_im;
  logic [WIDTH-1:0] carry_im;
  logic [WIDTH-1:0] start_sum_re;
  logic [WIDTH-1:0] start_carry_re;
  logic [WIDTH-1:0] start_sum_im;
  logic [WIDTH-1:0] start_carry_im;

  assign start_sum_re = first ? ROUNDING : sum_re;
  assign start_carry_re = first ? '0 : carry_re;
  assign start_sum_im = first ? ROUNDING : sum_im;
  assign start_carry_im = first ? '0 : carry_im;

  // Real part q.re u.re + q.im u.im, imaginary part q.re u.im - q.im u.re
  logic [9:0][WIDTH-1:0] rows_re_re;
  logic [9:0][WIDTH-1:0] rows_im_im;
  logic [9:0][WIDTH-1:0] rows_re_im;
  logic [9:0][WIDTH-1:0] rows_im_re;

  pwg_qr_booth_rows #(.A_WIDTH(28), .B_WIDTH(16), .WIDTH(WIDTH)) u_rows_re_re (
    .a      (u_re),
    .b      (q_re),
    .negate (1'b0),
    .rows   (rows_re_re)
  );

  pwg_qr_booth_rows #(.A_WIDTH(28), .B_WIDTH(16), .WIDTH(WIDTH)) u_rows_im_im (
    .a      (u_im),
    .b      (q_im),
    .negate (1'b0),
    .rows   (rows_im_im)
  );

  pwg_qr_booth_rows #(.A_WIDTH(28), .B_WIDTH(16), .WIDTH(WIDTH)) u_rows_re_im (
    .a      (u_im),
    .b      (q_re),
    .negate (1'b0),
    .rows   (rows_re_im)
  );

  pwg_qr_booth_rows #(.A_WIDTH(28), .B_WIDTH(16), .WIDTH(WIDTH)) u_rows_im_re (
    .a      (u_re),
    .b      (q_im),
    .negate (1'b1),
    .rows   (rows_im_re)
  );

  logic [WIDTH-1:0] next_sum_re;
  logic [WIDTH-1:0] next_carry_re;
  logic [WIDTH-1:0] next_sum_im;
  logic [WIDTH-1:0] next_carry_im;

  pwg_qr_compressor #(.ROWS(22), .WIDTH(WIDTH)) u_tree_re (
    .rows  ({start_carry_re, start_sum_re, rows_im_im, rows_re_re}),
    .sum   (next_sum_re),
    .carry (next_carry_re)
  );

  pwg_qr_compressor #(.ROWS(22), .WIDTH(WIDTH)) u_tree_im (
    .rows  ({start_carry_im, start_sum_im, rows_im_re, rows_re_im}),
    .sum   (next_sum_im),
    .carry (next_carry_im)
  );

  always_ff @(posedge clk) begin
    if (valid) begin
      sum_re <= next_sum_re;
      carry_re <= next_carry_re;
      sum_im <= next_sum_im;
      carry_im <= next_carry_im;
    end
  end

  // rho
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total_re;
  logic [WIDTH-1:0] total_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total_re = sum_re + carry_re;
  assign total_im = sum_im + carry_im;
  assign rho_re = total_re[WIDTH-1:15];
  assign rho_im = total_im[WIDTH-1:15];

endmodule
