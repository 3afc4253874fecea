// Unit testbench of pwg_mac_lane
module pwg_mac_lane_tb;

  localparam int LANE_COUNT = 3;
  localparam int RANDOM_ROWS = 4000;
  localparam int LATENCY = 5;

  // lane 1 of two, lane 2 of three and lane 0 of two
  localparam int LANE_INDEX [LANE_COUNT] = '{1, 2, 0};
  localparam int LANE_TOTAL [LANE_COUNT] = '{2, 3, 2};

  typedef struct {
    int          row;
    int          column;
    longint      re;
    longint      im;
    longint      cycle;
  } result_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic [17:0] bc_re = '0;
  logic [17:0] bc_im = '0;
  logic [7:0]  bc_tag = '0;
  logic [15:0] v_re = '0;
  logic [15:0] v_im = '0;

  logic [LANE_COUNT-1:0]       wb_valid;
  logic [LANE_COUNT-1:0][2:0]  wb_row;
  logic [LANE_COUNT-1:0][1:0]  wb_col;
  logic [LANE_COUNT-1:0][35:0] wb_re;
  logic [LANE_COUNT-1:0][35:0] wb_im;

  longint  cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      saturated = 0;
  // rows in flight per lane, as ring buffers
  result_t expected [LANE_COUNT][16];
  int      pushed [LANE_COUNT];
  int      popped [LANE_COUNT];

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar l = 0; l < LANE_COUNT; l++) begin : gen_dut
    pwg_mac_lane #(
      .LANE  (LANE_INDEX[l]),
      .LANES (LANE_TOTAL[l])
    ) u_lane (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (1'b0),
      .bc_valid (bc_valid),
      .bc_re    (bc_re),
      .bc_im    (bc_im),
      .bc_tag   (bc_tag),
      .v_re     (v_re),
      .v_im     (v_im),
      .wb_valid (wb_valid[l]),
      .wb_row   (wb_row[l]),
      .wb_col   (wb_col[l]),
      .wb_re    (wb_re[l]),
      .wb_im    (wb_im[l])
    );
  end

  function automatic longint saturate36(longint value);
    if (value > 64'sd34359738367) begin
      return 64'sd34359738367;
    end
    if (value < -64'sd34359738368) begin
      return -64'sd34359738368;
    end
    return value;
  endfunction

  function automatic longint random_signed(int width);
    logic [31:0] bits;
    bits = $urandom();
    return longint'($signed(bits << (32 - width))) >>> (32 - width);
  endfunction

  // operand choice per row style
  function automatic longint pick(int style, int width);
    longint low;
    longint high;
    low = -(64'sd1 <<< (width - 1));
    high = (64'sd1 <<< (width - 1)) - 1;
    case (style)
      0: return random_signed(width);
      1: return ($urandom_range(1) == 0) ? low : high;
      2: return random_signed(4);
      default: return ($urandom_range(3) == 0) ? random_signed(width) : low;
    endcase
  endfunction

  task automatic hold_cycles(int count);
    for (int k = 0; k < count; k++) begin
      bc_valid = 1'b0;
      bc_re = 18'($urandom());
      bc_im = 18'($urandom());
      bc_tag = 8'($urandom());
      v_re = 16'($urandom());
      v_im = 16'($urandom());
      @(negedge clk);
    end
  endtask

  task automatic send_row(
    int     sweep,
    int     row,
    longint a_re [8],
    longint a_im [8],
    longint b_re [8],
    longint b_im [8],
    int     hold_chance,
    longint model_re,
    longint model_im,
    bit     use_model
  );
    longint  sum_re;
    longint  sum_im;
    longint  last_cycle;
    sum_re = 0;
    sum_im = 0;
    last_cycle = 0;
    for (int j = 0; j < 8; j++) begin
      if ($urandom_range(99) < hold_chance) begin
        hold_cycles($urandom_range(1, 3));
      end
      bc_valid = 1'b1;
      bc_re = 18'(a_re[j]);
      bc_im = 18'(a_im[j]);
      bc_tag = {2'(sweep), 3'(row), 3'(j)};
      v_re = 16'(b_re[j]);
      v_im = 16'(b_im[j]);
      sum_re += a_re[j] * b_re[j] - a_im[j] * b_im[j];
      sum_im += a_re[j] * b_im[j] + a_im[j] * b_re[j];
      last_cycle = cycle;
      @(negedge clk);
    end
    if (use_model && (sum_re != model_re || sum_im != model_im)) begin
      $display("ERROR test sum %0d %0d differs from the model %0d %0d", sum_re, sum_im, model_re, model_im);
      errors++;
    end
    if (saturate36(sum_re) != sum_re || saturate36(sum_im) != sum_im) begin
      saturated++;
    end
    for (int l = 0; l < LANE_COUNT; l++) begin
      int column;
      column = sweep * LANE_TOTAL[l] + LANE_INDEX[l];
      if (column < 4) begin
        expected[l][pushed[l] % 16] = '{row: row, column: column, re: saturate36(sum_re), im: saturate36(sum_im),
                                         cycle: last_cycle + longint'(LATENCY)};
        pushed[l]++;
      end
    end
  endtask

  // write-back check
  always @(negedge clk) begin
    result_t want;
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (rst_n && wb_valid[l]) begin
        if (pushed[l] == popped[l]) begin
          $display("ERROR lane %0d wrote back row %0d without a row in flight", l, wb_row[l]);
          errors++;
        end else begin
          want = expected[l][popped[l] % 16];
          popped[l]++;
          checked++;
          if (cycle != want.cycle) begin
            $display("ERROR lane %0d row %0d in cycle %0d, expected cycle %0d", l, want.row, cycle, want.cycle);
            errors++;
          end
          if (wb_row[l] != 3'(want.row) || wb_col[l] != 2'(want.column)) begin
            $display("ERROR lane %0d row %0d column %0d, expected row %0d column %0d",
                     l, wb_row[l], wb_col[l], want.row, want.column);
            errors++;
          end
          if (longint'($signed(wb_re[l])) != want.re || longint'($signed(wb_im[l])) != want.im) begin
            $display("ERROR lane %0d row %0d gave %0d %0d, expected %0d %0d", l, want.row,
                     $signed(wb_re[l]), $signed(wb_im[l]), want.re, want.im);
            errors++;
          end
        end
      end
    end
  end

  // model rows: sweep row, then eight terms a_re a_im v_re v_im, then W re im
  task automatic run_model_rows(string path);
    int     file;
    int     count;
    int     sweep;
    int     row;
    longint a_re [8];
    longint a_im [8];
    longint b_re [8];
    longint b_im [8];
    longint w_re;
    longint w_im;
    int     rows;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
      return;
    end
    rows = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d", sweep, row);
      if (count != 2) begin
        break;
      end
      for (int j = 0; j < 8; j++) begin
        count = $fscanf(file, "%d %d %d %d", a_re[j], a_im[j], b_re[j], b_im[j]);
      end
      count = $fscanf(file, "%d %d", w_re, w_im);
      send_row(sweep, row, a_re, a_im, b_re, b_im, 20, w_re, w_im, 1'b1);
      rows++;
    end
    $fclose(file);
    $display("model rows %0d", rows);
    if (rows == 0) begin
      $display("ERROR no model rows in %s", path);
      errors++;
    end
  endtask

  initial begin
    string  path;
    longint a_re [8];
    longint a_im [8];
    longint b_re [8];
    longint b_im [8];

    for (int l = 0; l < LANE_COUNT; l++) begin
      pushed[l] = 0;
      popped[l] = 0;
    end

    // reset with garbage on the inputs
    repeat (4) @(negedge clk);
    hold_cycles(2);
    rst_n = 1'b1;
    @(negedge clk);

    // rows from the reference model
    if ($value$plusargs("model_rows=%s", path)) begin
      run_model_rows(path);
    end else begin
      $display("ERROR no +model_rows file given");
      errors++;
    end

    // random rows, back to back and with holds
    for (int r = 0; r < RANDOM_ROWS; r++) begin
      int style;
      style = $urandom_range(3);
      for (int j = 0; j < 8; j++) begin
        a_re[j] = pick(style, 18);
        a_im[j] = pick(style, 18);
        b_re[j] = pick(style, 16);
        b_im[j] = pick(style, 16);
      end
      send_row($urandom_range(3), $urandom_range(7), a_re, a_im, b_re, b_im,
               (r % 4 == 0) ? 0 : 30, 0, 0, 1'b0);
    end

    hold_cycles(LATENCY + 4);
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (pushed[l] != popped[l]) begin
        $display("ERROR lane %0d left %0d rows unwritten", l, pushed[l] - popped[l]);
        errors++;
      end
    end

    // a reset in mid-row leaves nothing to write back
    bc_valid = 1'b1;
    bc_tag = 8'd0;
    @(negedge clk);
    bc_tag = 8'd7;
    rst_n = 1'b0;
    @(negedge clk);
    hold_cycles(1);
    rst_n = 1'b1;
    hold_cycles(LATENCY + 4);

    $display("rows checked %0d, saturated %0d", checked, saturated);
    if (saturated == 0) begin
      $display("ERROR no row reached the s36 limits");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
