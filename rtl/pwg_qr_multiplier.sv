// Complex multiply-add z = base - b * a, with b on radix-4 Booth digits
module pwg_qr_multiplier (
  input  logic        clk,
  input  logic [27:0] a_re,
  input  logic [27:0] a_im,
  input  logic [17:0] b_re,
  input  logic [17:0] b_im,
  input  logic [45:0] base_re,
  input  logic [45:0] base_im,
  output logic [45:0] z_re,
  output logic [45:0] z_im
);

  // The product tree takes one cycle into carry-save registers, and base
  // joins in the carry-propagate add of the next cycle.
  localparam int WIDTH = 46;

  // Real part -b.re a.re + b.im a.im, imaginary part -b.re a.im - b.im a.re
  logic [10:0][WIDTH-1:0] rows_re_re;
  logic [10:0][WIDTH-1:0] rows_im_im;
  logic [10:0][WIDTH-1:0] rows_re_im;
  logic [10:0][WIDTH-1:0] rows_im_re;

  pwg_qr_booth_rows #(.A_WIDTH(28), .B_WIDTH(18), .WIDTH(WIDTH)) u_rows_re_re (
    .a      (a_re),
    .b      (b_re),
    .negate (1'b1),
    .rows   (rows_re_re)
  );

  pwg_qr_booth_rows #(.A_WIDTH(28), .B_WIDTH(18), .WIDTH(WIDTH)) u_rows_im_im (
    .a      (a_im),
    .b      (b_im),
    .negate (1'b0),
    .rows   (rows_im_im)
  );

  pwg_qr_booth_rows #(.A_WIDTH(28), .B_WIDTH(18), .WIDTH(WIDTH)) u_rows_re_im (
    .a      (a_im),
    .b      (b_re),
    .negate (1'b1),
    .rows   (rows_re_im)
  );

  pwg_qr_booth_rows #(.A_WIDTH(28), .B_WIDTH(18), .WIDTH(WIDTH)) u_rows_im_re (
    .a      (a_re),
    .b      (b_im),
    .negate (1'b1),
    .rows   (rows_im_re)
  );

  logic [WIDTH-1:0] tree_sum_re;
  logic [WIDTH-1:0] tree_carry_re;
  logic [WIDTH-1:0] tree_sum_im;
  logic [WIDTH-1:0] tree_carry_im;

  pwg_qr_compressor #(.ROWS(22), .WIDTH(WIDTH)) u_tree_re (
    .rows  ({rows_im_im, rows_re_re}),
    .sum   (tree_sum_re),
    .carry (tree_carry_re)
  );

  pwg_qr_compressor #(.ROWS(22), .WIDTH(WIDTH)) u_tree_im (
    .rows  ({rows_im_re, rows_re_im}),
    .sum   (tree_sum_im),
    .carry (tree_carry_im)
  );

  logic [WIDTH-1:0] sum_re;
  logic [WIDTH-1:0] carry_re;
  logic [WIDTH-1:0] sum_im;
  logic [WIDTH-1:0] carry_im;

  always_ff @(posedge clk) begin
    sum_re <= tree_sum_re;
    carry_re <= tree_carry_re;
    sum_im <= tree_sum_im;
    carry_im <= tree_carry_im;
  end

  // Base and carry-propagate add
  logic [WIDTH-1:0] add_sum_re;
  logic [WIDTH-1:0] add_carry_re;
  logic [WIDTH-1:0] add_sum_im;
  logic [WIDTH-1:0] add_carry_im;

  pwg_qr_compressor #(.ROWS(3), .WIDTH(WIDTH)) u_add_re (
    .rows  ({base_re, carry_re, sum_re}),
    .sum   (add_sum_re),
    .carry (add_carry_re)
  );

  pwg_qr_compressor #(.ROWS(3), .WIDTH(WIDTH)) u_add_im (
    .rows  ({base_im, carry_im, sum_im}),
    .sum   (add_sum_im),
    .carry (add_carry_im)
  );

  assign z_re = add_sum_re + add_carry_re;
  assign z_im = add_sum_im + add_carry_im;

endmodule
