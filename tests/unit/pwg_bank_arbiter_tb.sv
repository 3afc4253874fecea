// Unit testbench of pwg_bank_arbiter
module pwg_bank_arbiter_tb;

  localparam int BANKS = 8;
  localparam int RANDOM_CYCLES = 20000;
  localparam int VECTORS = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        clr_valid = 1'b0;
  logic [7:0]  clr_addr = '0;
  logic        upd_rd_valid = 1'b0;
  logic [2:0]  upd_rd_bank = '0;
  logic [7:0]  upd_rd_addr = '0;
  logic [63:0] upd_rd_data;
  logic        upd_wr_valid = 1'b0;
  logic [2:0]  upd_wr_bank = '0;
  logic [7:0]  upd_wr_addr = '0;
  logic [63:0] upd_wr_data = '0;
  logic        upd_sh_valid = 1'b0;
  logic [2:0]  upd_sh_bank = '0;
  logic [7:0]  upd_sh_addr = '0;
  logic [63:0] upd_sh_data = '0;
  logic        reg_rd_valid = 1'b0;
  logic [2:0]  reg_rd_bank = '0;
  logic [7:0]  reg_rd_addr = '0;
  logic        reg_rd_grant;
  logic        reg_rd_done;
  logic [63:0] reg_rd_data;
  logic        it_rd_valid = 1'b0;
  logic [2:0]  it_rd_bank = '0;
  logic [7:0]  it_rd_addr = '0;
  logic        it_conj = 1'b0;
  logic [7:0]  it_tag = '0;
  logic [3:0]  it_shift = '0;
  logic        it_grant;
  logic        bc_valid;
  logic [17:0] bc_re;
  logic [17:0] bc_im;
  logic [7:0]  bc_tag;

  pwg_bank_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clr_valid    (clr_valid),
    .clr_addr     (clr_addr),
    .upd_rd_valid (upd_rd_valid),
    .upd_rd_bank  (upd_rd_bank),
    .upd_rd_addr  (upd_rd_addr),
    .upd_rd_data  (upd_rd_data),
    .upd_wr_valid (upd_wr_valid),
    .upd_wr_bank  (upd_wr_bank),
    .upd_wr_addr  (upd_wr_addr),
    .upd_wr_data  (upd_wr_data),
    .upd_sh_valid (upd_sh_valid),
    .upd_sh_bank  (upd_sh_bank),
    .upd_sh_addr  (upd_sh_addr),
    .upd_sh_data  (upd_sh_data),
    .reg_rd_valid (reg_rd_valid),
    .reg_rd_bank  (reg_rd_bank),
    .reg_rd_addr  (reg_rd_addr),
    .reg_rd_grant (reg_rd_grant),
    .reg_rd_done  (reg_rd_done),
    .reg_rd_data  (reg_rd_data),
    .it_rd_valid  (it_rd_valid),
    .it_rd_bank   (it_rd_bank),
    .it_rd_addr   (it_rd_addr),
    .it_conj      (it_conj),
    .it_tag       (it_tag),
    .it_shift     (it_shift),
    .it_grant     (it_grant),
    .bc_valid     (bc_valid),
    .bc_re        (bc_re),
    .bc_im        (bc_im),
    .bc_tag       (bc_tag)
  );

  always #5 clk = ~clk;

  // reference state
  logic [63:0] memory [BANKS][256];
  longint      cycle = 0;
  int          errors = 0;
  int          reg_grants = 0;
  int          it_grants = 0;
  int          it_refused = 0;
  int          broadcasts = 0;

  // expected outputs, by cycle modulo 8
  logic        want_upd [8];
  logic [63:0] want_upd_data [8];
  logic        want_done [8];
  logic [63:0] want_reg_data [8];
  logic        want_bc [8];
  logic [17:0] want_re [8];
  logic [17:0] want_im [8];
  logic [7:0]  want_tag [8];

  // expected values of the vectors from the model
  logic        model_check [8];
  logic [17:0] model_re [8];
  logic [17:0] model_im [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // q(x) written straight from the specification
  function automatic longint quantize(longint value, int shift);
    longint rounded;
    rounded = (shift == 0) ? value : ((value + (64'sd1 <<< (shift - 1))) >>> shift);
    if (rounded > 131071) begin
      return 131071;
    end
    if (rounded < -131071) begin
      return -131071;
    end
    return rounded;
  endfunction

  function automatic longint part(logic [63:0] word, int index);
    return longint'($signed(word[32*index +: 32]));
  endfunction

  task automatic idle_inputs();
    clr_valid = 1'b0;
    upd_rd_valid = 1'b0;
    upd_wr_valid = 1'b0;
    upd_sh_valid = 1'b0;
    reg_rd_valid = 1'b0;
    it_rd_valid = 1'b0;
    upd_rd_bank = 3'($urandom());
    upd_wr_bank = 3'($urandom());
    upd_sh_bank = 3'($urandom());
    reg_rd_bank = 3'($urandom());
    it_rd_bank = 3'($urandom());
    upd_rd_addr = 8'($urandom());
    upd_wr_addr = 8'($urandom());
    upd_sh_addr = 8'($urandom());
    reg_rd_addr = 8'($urandom());
    it_rd_addr = 8'($urandom());
    it_conj = 1'($urandom());
    it_tag = 8'($urandom());
    upd_wr_data = {$urandom(), $urandom()};
    upd_sh_data = {$urandom(), $urandom()};
  endtask

  // Checks this cycle's outputs, then lets the caller drive the next request.
  task automatic check_outputs();
    int slot;
    slot = int'(cycle % 8);
    if (want_upd[slot] && upd_rd_data !== want_upd_data[slot]) begin
      $display("ERROR cycle %0d updater read %h, expected %h", cycle, upd_rd_data, want_upd_data[slot]);
      errors++;
    end
    if (reg_rd_done !== want_done[slot]) begin
      $display("ERROR cycle %0d reg_rd_done %b, expected %b", cycle, reg_rd_done, want_done[slot]);
      errors++;
    end else if (want_done[slot] && reg_rd_data !== want_reg_data[slot]) begin
      $display("ERROR cycle %0d register read %h, expected %h", cycle, reg_rd_data, want_reg_data[slot]);
      errors++;
    end
    if (bc_valid !== want_bc[slot]) begin
      $display("ERROR cycle %0d bc_valid %b, expected %b", cycle, bc_valid, want_bc[slot]);
      errors++;
    end else if (want_bc[slot]) begin
      broadcasts++;
      if (bc_re !== want_re[slot] || bc_im !== want_im[slot] || bc_tag !== want_tag[slot]) begin
        $display("ERROR cycle %0d broadcast %0d %0d tag %h, expected %0d %0d tag %h", cycle,
                 $signed(bc_re), $signed(bc_im), bc_tag, $signed(want_re[slot]), $signed(want_im[slot]), want_tag[slot]);
        errors++;
      end
      if (model_check[slot] && (bc_re !== model_re[slot] || bc_im !== model_im[slot])) begin
        $display("ERROR cycle %0d broadcast %0d %0d, model gives %0d %0d", cycle,
                 $signed(bc_re), $signed(bc_im), $signed(model_re[slot]), $signed(model_im[slot]));
        errors++;
      end
    end
    want_upd[slot] = 1'b0;
    want_done[slot] = 1'b0;
    want_bc[slot] = 1'b0;
    model_check[slot] = 1'b0;
  endtask

  // Arbitrates the driven request the way the specification orders it,
  // compares the grants and books the expected results.
  task automatic settle_request(bit use_model, logic [17:0] expected_re, logic [17:0] expected_im);
    logic [BANKS-1:0] updater_busy;
    logic             reg_expected;
    logic             it_expected;
    int               slot3;
    int               slot4;
    #1;
    updater_busy = '0;
    if (upd_rd_valid) begin
      updater_busy[upd_rd_bank] = 1'b1;
    end
    if (upd_wr_valid) begin
      updater_busy[upd_wr_bank] = 1'b1;
    end
    if (upd_sh_valid) begin
      updater_busy[upd_sh_bank] = 1'b1;
    end
    reg_expected = reg_rd_valid && !clr_valid && !updater_busy[reg_rd_bank];
    it_expected = it_rd_valid && !clr_valid && !updater_busy[it_rd_bank] &&
                  !(reg_rd_valid && reg_rd_bank == it_rd_bank);
    if (reg_rd_grant !== reg_expected) begin
      $display("ERROR cycle %0d reg_rd_grant %b, expected %b", cycle, reg_rd_grant, reg_expected);
      errors++;
    end
    if (it_grant !== it_expected) begin
      $display("ERROR cycle %0d it_grant %b, expected %b", cycle, it_grant, it_expected);
      errors++;
    end

    slot3 = int'((cycle + 3) % 8);
    slot4 = int'((cycle + 4) % 8);
    if (clr_valid) begin
      for (int b = 0; b < BANKS; b++) begin
        memory[b][clr_addr] = '0;
      end
    end else begin
      if (upd_rd_valid) begin
        want_upd[slot3] = 1'b1;
        want_upd_data[slot3] = memory[upd_rd_bank][upd_rd_addr];
      end
      if (reg_expected) begin
        reg_grants++;
        want_done[slot3] = 1'b1;
        want_reg_data[slot3] = memory[reg_rd_bank][reg_rd_addr];
      end
      if (it_expected) begin
        logic [63:0] word;
        longint      im;
        it_grants++;
        word = memory[it_rd_bank][it_rd_addr];
        im = quantize(part(word, 1), int'(it_shift));
        want_bc[slot4] = 1'b1;
        want_re[slot4] = 18'(quantize(part(word, 0), int'(it_shift)));
        want_im[slot4] = 18'(it_conj ? -im : im);
        want_tag[slot4] = it_tag;
        model_check[slot4] = use_model;
        model_re[slot4] = expected_re;
        model_im[slot4] = expected_im;
      end else if (it_rd_valid) begin
        it_refused++;
      end
      if (upd_wr_valid) begin
        memory[upd_wr_bank][upd_wr_addr] = upd_wr_data;
      end
      if (upd_sh_valid) begin
        memory[upd_sh_bank][upd_sh_addr] = upd_sh_data;
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_outputs();
  endtask

  task automatic quiet_cycles(int count);
    for (int k = 0; k < count; k++) begin
      idle_inputs();
      settle_request(1'b0, '0, '0);
      next_cycle();
    end
  endtask

  // fixed cases of the priority order
  task automatic directed_priority();
    // register read and iteration read on one bank: the register read wins
    idle_inputs();
    reg_rd_valid = 1'b1;
    reg_rd_bank = 3'd3;
    it_rd_valid = 1'b1;
    it_rd_bank = 3'd3;
    #1;
    if (!(reg_rd_grant === 1'b1 && it_grant === 1'b0)) begin
      $display("ERROR register read did not win over the iteration read");
      errors++;
    end
    settle_request(1'b0, '0, '0);
    next_cycle();

    // updater read on the register read's bank, iteration elsewhere
    idle_inputs();
    upd_rd_valid = 1'b1;
    upd_rd_bank = 3'd2;
    reg_rd_valid = 1'b1;
    reg_rd_bank = 3'd2;
    it_rd_valid = 1'b1;
    it_rd_bank = 3'd5;
    #1;
    if (!(reg_rd_grant === 1'b0 && it_grant === 1'b1)) begin
      $display("ERROR updater read did not block the register read alone");
      errors++;
    end
    settle_request(1'b0, '0, '0);
    next_cycle();

    // home and shadow writes block both reads on their banks
    idle_inputs();
    upd_wr_valid = 1'b1;
    upd_wr_bank = 3'd1;
    upd_sh_valid = 1'b1;
    upd_sh_bank = 3'd5;
    reg_rd_valid = 1'b1;
    reg_rd_bank = 3'd1;
    it_rd_valid = 1'b1;
    it_rd_bank = 3'd5;
    #1;
    if (!(reg_rd_grant === 1'b0 && it_grant === 1'b0)) begin
      $display("ERROR updater writes did not block the reads");
      errors++;
    end
    settle_request(1'b0, '0, '0);
    next_cycle();

    // the clear blocks every bank
    idle_inputs();
    clr_valid = 1'b1;
    clr_addr = 8'd255;
    reg_rd_valid = 1'b1;
    reg_rd_bank = 3'd0;
    it_rd_valid = 1'b1;
    it_rd_bank = 3'd7;
    #1;
    if (!(reg_rd_grant === 1'b0 && it_grant === 1'b0)) begin
      $display("ERROR the clear did not block the reads");
      errors++;
    end
    settle_request(1'b0, '0, '0);
    next_cycle();
    quiet_cycles(6);
  endtask

  // words, shifts and expected values from the model
  task automatic model_vectors(string path);
    int          file;
    int          count;
    int          total;
    int          bank [VECTORS];
    int          address [VECTORS];
    longint      re [VECTORS];
    longint      im [VECTORS];
    int          shift [VECTORS];
    int          conj [VECTORS];
    longint      expected_re [VECTORS];
    longint      expected_im [VECTORS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
      return;
    end
    total = 0;
    while (total < VECTORS) begin
      count = $fscanf(file, "%d %d %d %d %d %d %d %d", bank[total], address[total], re[total], im[total],
                      shift[total], conj[total], expected_re[total], expected_im[total]);
      if (count != 8) begin
        break;
      end
      total++;
    end
    $fclose(file);
    $display("model vectors %0d", total);
    if (total == 0) begin
      errors++;
      return;
    end

    // write every word through the updater's home port
    for (int v = 0; v < total; v++) begin
      idle_inputs();
      upd_wr_valid = 1'b1;
      upd_wr_bank = 3'(bank[v]);
      upd_wr_addr = 8'(address[v]);
      upd_wr_data = {32'(im[v]), 32'(re[v])};
      settle_request(1'b0, '0, '0);
      next_cycle();
    end

    // read them back as iteration entries; the shift changes only when the hub is empty
    for (int v = 0; v < total; v++) begin
      if (v == 0 || shift[v] != shift[v-1]) begin
        quiet_cycles(5);
        it_shift = 4'(shift[v]);
      end
      idle_inputs();
      it_rd_valid = 1'b1;
      it_rd_bank = 3'(bank[v]);
      it_rd_addr = 8'(address[v]);
      it_conj = 1'(conj[v]);
      it_tag = 8'(v);
      settle_request(1'b1, 18'(expected_re[v]), 18'(expected_im[v]));
      next_cycle();
    end
    quiet_cycles(6);
  endtask

  // random traffic from every requester
  task automatic random_traffic();
    for (int k = 0; k < RANDOM_CYCLES; k++) begin
      int banks [3];
      idle_inputs();
      if (k % 200 == 0) begin
        quiet_cycles(5);
        it_shift = 4'($urandom_range(14));
      end
      banks[0] = $urandom_range(7);
      banks[1] = (banks[0] + $urandom_range(1, 7)) % 8;
      banks[2] = banks[1];
      while (banks[2] == banks[0] || banks[2] == banks[1]) begin
        banks[2] = $urandom_range(7);
      end
      clr_valid = ($urandom_range(499) == 0);
      clr_addr = 8'($urandom_range(15));
      upd_rd_valid = 1'($urandom());
      upd_rd_bank = 3'(banks[0]);
      upd_rd_addr = 8'($urandom_range(15));
      upd_wr_valid = 1'($urandom());
      upd_wr_bank = 3'(banks[1]);
      upd_wr_addr = 8'($urandom_range(15));
      upd_sh_valid = ($urandom_range(3) == 0);
      upd_sh_bank = 3'(banks[2]);
      upd_sh_addr = 8'($urandom_range(15));
      reg_rd_valid = ($urandom_range(3) == 0);
      reg_rd_addr = 8'($urandom_range(15));
      it_rd_valid = ($urandom_range(3) != 0);
      it_rd_addr = 8'($urandom_range(15));
      settle_request(1'b0, '0, '0);
      next_cycle();
    end
    quiet_cycles(6);
  endtask

  initial begin
    string path;

    for (int s = 0; s < 8; s++) begin
      want_upd[s] = 1'b0;
      want_done[s] = 1'b0;
      want_bc[s] = 1'b0;
      model_check[s] = 1'b0;
    end

    // reset with requests on the inputs: nothing may come out
    idle_inputs();
    it_rd_valid = 1'b1;
    reg_rd_valid = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle_inputs();
    check_outputs();

    // clear every word, as the post-reset walk does for the home words
    for (int a = 0; a < 256; a++) begin
      idle_inputs();
      clr_valid = 1'b1;
      clr_addr = 8'(a);
      settle_request(1'b0, '0, '0);
      next_cycle();
    end

    directed_priority();

    if ($value$plusargs("vectors=%s", path)) begin
      model_vectors(path);
    end else begin
      $display("ERROR no +vectors file given");
      errors++;
    end

    random_traffic();

    $display("register grants %0d, iteration grants %0d, refused %0d, broadcasts %0d",
             reg_grants, it_grants, it_refused, broadcasts);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
