// One MAC lane computes one column of W = Rq V per sweep. Each broadcast entry
// is multiplied by the lane's V component as a radix-4 Booth product, and the
// partial products are reduced to a sum and carry pair over two stages, with no
// carry-propagate adder. The accumulator adds that pair in a single cycle. It
// restarts with the first term of a row and is held by its clock gate while no
// entry arrives, and after the eighth term the row is saturated to s36 and
// written back.
module pwg_mac_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bc_valid,
  input  logic [17:0] bc_re,
  input  logic [17:0] bc_im,
  input  logic [7:0]  bc_tag,
  input  logic [15:0] v_re,
  input  logic [15:0] v_im,

  output logic        wb_valid,
  output logic [2:0]  wb_row,
  output logic [1:0]  wb_col,
  output logic [35:0] wb_re,
  output logic [35:0] wb_im
);

  localparam int ACC_WIDTH = 44;
  localparam int TREE_WIDTH = 35;
  localparam int DIGITS = 8;

  // Each Booth row is kept unsigned with its sign bit inverted, so the rows of
  // one term add up to the product plus PRODUCT_BIAS. That sum lies in
  // [0, 2^35) for any s18 x s16 operands, so the tree never overflows 35 bits.
  // The accumulator starts each row at -8 PRODUCT_BIAS to take the bias out.
  localparam logic [ACC_WIDTH-1:0] PRODUCT_BIAS = ACC_WIDTH'(16'h5555) << 19;
  localparam logic [ACC_WIDTH-1:0] ROW_START = ACC_WIDTH'(0) - (PRODUCT_BIAS << 3);

  typedef logic [TREE_WIDTH-1:0] row_t;

  function automatic row_t sum3(input row_t x, input row_t y, input row_t z);
    return x ^ y ^ z;
  endfunction

  function automatic row_t carry3(input row_t x, input row_t y, input row_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic row_t booth_row(
    input logic [17:0] multiplicand,
    input logic        one,
    input logic        two,
    input logic        negative,
    input int          position
  );
    logic [18:0] selected;
    logic [18:0] row;
    selected = ({19{one}} & {multiplicand[17], multiplicand}) | ({19{two}} & {multiplicand, 1'b0});
    row = selected ^ {19{negative}};
    return TREE_WIDTH'({~row[18], row[17:0]}) << position;
  endfunction

  function automatic row_t negate_bits(input logic [DIGITS-1:0] negative);
    row_t bits;
    bits = '0;
    for (int k = 0; k < DIGITS; k++) begin
      bits[2*k] = negative[k];
    end
    return bits;
  endfunction

  function automatic logic [3:0] lane_column(input logic [1:0] sweep);
    return 4'(sweep) * 4'(LANES) + 4'(LANE);
  endfunction

  function automatic logic [35:0] saturate36(input logic [ACC_WIDTH-1:0] value);
    if (value[ACC_WIDTH-1:35] == {(ACC_WIDTH - 35){value[ACC_WIDTH-1]}}) begin
      return value[35:0];
    end
    if (value[ACC_WIDTH-1]) begin
      return {1'b1, 35'd0};
    end
    return {1'b0, {35{1'b1}}};
  endfunction

  // operand registers
  logic        op_valid;
  logic        op_clk;
  logic [17:0] op_a_re;
  logic [17:0] op_a_im;
  logic [15:0] op_v_re;
  logic [15:0] op_v_im;
  logic [2:0]  op_row;
  logic [1:0]  op_sweep;
  logic        op_first;
  logic        op_last;

  pwg_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= bc_valid;
    end
  end

  always_ff @(posedge op_clk) begin
    op_a_re <= bc_re;
    op_a_im <= bc_im;
    op_v_re <= v_re;
    op_v_im <= v_im;
    op_row <= bc_tag[5:3];
    op_sweep <= bc_tag[7:6];
    op_first <= bc_tag[2:0] == 3'd0;
    op_last <= bc_tag[2:0] == 3'd7;
  end

  // Booth digits of both V components
  logic [1:0][DIGITS-1:0] digit_one;
  logic [1:0][DIGITS-1:0] digit_two;
  logic [1:0][DIGITS-1:0] digit_negative;
  logic [1:0][16:0]       multiplier;

  assign multiplier[0] = {op_v_re, 1'b0};
  assign multiplier[1] = {op_v_im, 1'b0};

  for (genvar m = 0; m < 2; m++) begin : gen_booth
    for (genvar k = 0; k < DIGITS; k++) begin : gen_digit
      logic [2:0] triplet;
      assign triplet = multiplier[m][2*k+2 -: 3];
      assign digit_one[m][k] = triplet[1] ^ triplet[0];
      assign digit_two[m][k] = (triplet == 3'b100) | (triplet == 3'b011);
      assign digit_negative[m][k] = triplet[2];
    end
  end

  // partial product rows, index 0 real and 1 imaginary
  // real = a_re * v_re - a_im * v_im, imaginary = a_re * v_im + a_im * v_re
  logic [1:0][17:0][TREE_WIDTH-1:0] partial;

  for (genvar k = 0; k < DIGITS; k++) begin : gen_rows
    assign partial[0][k] = booth_row(op_a_re, digit_one[0][k], digit_two[0][k], digit_negative[0][k], 2 * k);
    assign partial[0][DIGITS+k] = booth_row(op_a_im, digit_one[1][k], digit_two[1][k], ~digit_negative[1][k], 2 * k);
    assign partial[1][k] = booth_row(op_a_re, digit_one[1][k], digit_two[1][k], digit_negative[1][k], 2 * k);
    assign partial[1][DIGITS+k] = booth_row(op_a_im, digit_one[0][k], digit_two[0][k], digit_negative[0][k], 2 * k);
  end

  assign partial[0][16] = negate_bits(digit_negative[0]);
  assign partial[0][17] = negate_bits(~digit_negative[1]);
  assign partial[1][16] = negate_bits(digit_negative[1]);
  assign partial[1][17] = negate_bits(digit_negative[0]);

  // first four compressor levels, 18 rows to 4
  logic [1:0][11:0][TREE_WIDTH-1:0] level1;
  logic [1:0][7:0][TREE_WIDTH-1:0]  level2;
  logic [1:0][5:0][TREE_WIDTH-1:0]  level3;
  logic [1:0][3:0][TREE_WIDTH-1:0]  level4;

  for (genvar p = 0; p < 2; p++) begin : gen_tree_front
    for (genvar g = 0; g < 6; g++) begin : gen_level1
      assign level1[p][2*g] = sum3(partial[p][3*g], partial[p][3*g+1], partial[p][3*g+2]);
      assign level1[p][2*g+1] = carry3(partial[p][3*g], partial[p][3*g+1], partial[p][3*g+2]);
    end

    for (genvar g = 0; g < 4; g++) begin : gen_level2
      assign level2[p][2*g] = sum3(level1[p][3*g], level1[p][3*g+1], level1[p][3*g+2]);
      assign level2[p][2*g+1] = carry3(level1[p][3*g], level1[p][3*g+1], level1[p][3*g+2]);
    end

    for (genvar g = 0; g < 2; g++) begin : gen_level3
      assign level3[p][2*g] = sum3(level2[p][3*g], level2[p][3*g+1], level2[p][3*g+2]);
      assign level3[p][2*g+1] = carry3(level2[p][3*g], level2[p][3*g+1], level2[p][3*g+2]);
    end
    assign level3[p][4] = level2[p][6];
    assign level3[p][5] = level2[p][7];

    for (genvar g = 0; g < 2; g++) begin : gen_level4
      assign level4[p][2*g] = sum3(level3[p][3*g], level3[p][3*g+1], level3[p][3*g+2]);
      assign level4[p][2*g+1] = carry3(level3[p][3*g], level3[p][3*g+1], level3[p][3*g+2]);
    end
  end

  // partial sum registers
  logic                            pp_valid;
  logic                            pp_clk;
  logic [1:0][3:0][TREE_WIDTH-1:0] pp_rows;
  logic [2:0]                      pp_row;
  logic [1:0]                      pp_sweep;
  logic                            pp_first;
  logic                            pp_last;

  pwg_clock_gate u_pp_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (pp_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= op_valid;
    end
  end

  always_ff @(posedge pp_clk) begin
    pp_rows <= level4;
    pp_row <= op_row;
    pp_sweep <= op_sweep;
    pp_first <= op_first;
    pp_last <= op_last;
  end

  // last two compressor levels, 4 rows to a sum and carry pair
  logic [1:0][2:0][TREE_WIDTH-1:0] level5;
  logic [1:0][1:0][TREE_WIDTH-1:0] level6;

  for (genvar p = 0; p < 2; p++) begin : gen_tree_back
    assign level5[p][0] = sum3(pp_rows[p][0], pp_rows[p][1], pp_rows[p][2]);
    assign level5[p][1] = carry3(pp_rows[p][0], pp_rows[p][1], pp_rows[p][2]);
    assign level5[p][2] = pp_rows[p][3];
    assign level6[p][0] = sum3(level5[p][0], level5[p][1], level5[p][2]);
    assign level6[p][1] = carry3(level5[p][0], level5[p][1], level5[p][2]);
  end

  // carry-save product registers
  logic                            cs_valid;
  logic                            cs_clk;
  logic [1:0][1:0][TREE_WIDTH-1:0] cs_pair;
  logic [2:0]                      cs_row;
  logic [1:0]                      cs_sweep;
  logic                            cs_first;
  logic                            cs_last;

  pwg_clock_gate u_cs_gate (
    .clk         (clk),
    .enable      (pp_valid),
    .test_enable (scan_en),
    .gated_clk   (cs_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_valid <= 1'b0;
    end else begin
      cs_valid <= pp_valid;
    end
  end

  always_ff @(posedge cs_clk) begin
    cs_pair <= level6;
    cs_row <= pp_row;
    cs_sweep <= pp_sweep;
    cs_first <= pp_first;
    cs_last <= pp_last;
  end

  // accumulate loop
  // The loop holds only the row start select, one 3:2 level and the 44-bit
  // adder. It needs no saturation, because eight terms stay well within s44.
  logic                      acc_clk;
  logic [1:0][ACC_WIDTH-1:0] acc;
  logic [1:0][ACC_WIDTH-1:0] acc_next;
  logic [2:0]                acc_row;
  logic [1:0]                acc_sweep;
  logic                      row_done;

  for (genvar p = 0; p < 2; p++) begin : gen_loop
    logic [ACC_WIDTH-1:0] base;
    logic [ACC_WIDTH-1:0] pair_sum;
    logic [ACC_WIDTH-1:0] pair_carry;
    logic [ACC_WIDTH-1:0] loop_sum;
    logic [ACC_WIDTH-1:0] loop_carry;
    assign base = cs_first ? ROW_START : acc[p];
    assign pair_sum = ACC_WIDTH'(cs_pair[p][0]);
    assign pair_carry = ACC_WIDTH'(cs_pair[p][1]);
    assign loop_sum = base ^ pair_sum ^ pair_carry;
    assign loop_carry = ((base & pair_sum) | (base & pair_carry) | (pair_sum & pair_carry)) << 1;
    assign acc_next[p] = loop_sum + loop_carry;
  end

  pwg_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (cs_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
    acc_row <= cs_row;
    acc_sweep <= cs_sweep;
  end

  // A lane whose column lies beyond the fourth never writes back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= cs_valid & cs_last & (lane_column(cs_sweep) < 4'd4);
    end
  end

  // write-back registers
  logic wb_clk;

  pwg_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (row_done),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= row_done;
    end
  end

  always_ff @(posedge wb_clk) begin
    wb_row <= acc_row;
    wb_col <= 2'(lane_column(acc_sweep));
    wb_re <= saturate36(acc[0]);
    wb_im <= saturate36(acc[1]);
  end

endmodule
