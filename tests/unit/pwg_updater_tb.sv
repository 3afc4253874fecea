// Unit testbench of pwg_updater against the model's update functions
module pwg_updater_tb;

  localparam int MAX_JOBS     = 1024;
  localparam int JOB_CYCLES   = 36;
  localparam int LARGEST_GAP  = 40;
  localparam int READ_OFFSET  = 2;
  localparam int WRITE_OFFSET = 7;
  localparam int IDLE_LIMIT   = 200;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   ctrl_k;
  logic [3:0]   ctrl_m;
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_kind;
  logic [5:0]   job_context;
  logic [255:0] job_data;
  logic         job_trigger;
  logic [1:0]   job_slot;
  logic [2:0]   job_rank;
  logic         upd_rd_valid;
  logic [2:0]   upd_rd_bank;
  logic [7:0]   upd_rd_addr;
  logic [63:0]  upd_rd_data;
  logic         upd_wr_valid;
  logic [2:0]   upd_wr_bank;
  logic [7:0]   upd_wr_addr;
  logic [63:0]  upd_wr_data;
  logic         upd_sh_valid;
  logic [2:0]   upd_sh_bank;
  logic [7:0]   upd_sh_addr;
  logic [63:0]  upd_sh_data;
  logic         fill_valid;
  logic [1:0]   fill_slot;
  logic [5:0]   fill_context;
  logic [2:0]   fill_rank;
  logic [3:0]   fill_shift;
  logic         busy;
  logic         conflict;

  pwg_updater u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ctrl_k       (ctrl_k),
    .ctrl_m       (ctrl_m),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_kind     (job_kind),
    .job_context  (job_context),
    .job_data     (job_data),
    .job_trigger  (job_trigger),
    .job_slot     (job_slot),
    .job_rank     (job_rank),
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
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_context (fill_context),
    .fill_rank    (fill_rank),
    .fill_shift   (fill_shift),
    .busy         (busy)
  );

  pwg_updater_bank_stub u_banks (
    .clk          (clk),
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
    .conflict     (conflict)
  );

  // Vectors
  logic [283:0] jobs [MAX_JOBS];
  logic [87:0]  writes [MAX_JOBS * JOB_CYCLES];
  logic [15:0]  fills [MAX_JOBS];
  int           job_count;
  int           write_count;
  int           fill_count;
  string        directory;

  int           accept_cycle [MAX_JOBS];
  int           accepted;
  int           cycle;
  int           errors;
  int           conflicts;
  int           read_index;
  int           write_index;
  int           fill_index;
  logic [LARGEST_GAP:0] gaps_seen;

  function automatic void report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bank sharing, every cycle
  always_ff @(posedge clk) begin
    if (rst_n && conflict) begin
      conflicts <= conflicts + 1;
      report($sformatf("two bank requests share a bank (read %0d/%0d, home %0d/%0d, shadow %0d/%0d)",
                       upd_rd_valid, upd_rd_bank, upd_wr_valid, upd_wr_bank, upd_sh_valid, upd_sh_bank));
    end
  end

  // Read requests
  always @(posedge clk) begin
    if (rst_n && upd_rd_valid) begin
      while (read_index < accepted * JOB_CYCLES && jobs[read_index / JOB_CYCLES][27:26] == 2'd3) begin
        read_index = read_index + JOB_CYCLES;
      end
      if (read_index >= accepted * JOB_CYCLES) begin
        report("read request without a job");
      end else begin
        if (cycle != accept_cycle[read_index / JOB_CYCLES] + READ_OFFSET + read_index % JOB_CYCLES) begin
          report($sformatf("read of position %0d in the wrong cycle", read_index));
        end
        if (upd_rd_bank != writes[read_index][86:84] || upd_rd_addr != writes[read_index][83:76]) begin
          report($sformatf("read of position %0d at bank %0d word %0d, expected %0d word %0d", read_index,
                           upd_rd_bank, upd_rd_addr, writes[read_index][86:84], writes[read_index][83:76]));
        end
      end
      read_index = read_index + 1;
    end
  end

  // Write requests
  always @(posedge clk) begin
    if (rst_n && (upd_wr_valid || upd_sh_valid)) begin
      if (write_index >= accepted * JOB_CYCLES) begin
        report("write request without a job");
      end else begin
        automatic logic [87:0] expected = writes[write_index];
        if (cycle != accept_cycle[write_index / JOB_CYCLES] + WRITE_OFFSET + write_index % JOB_CYCLES) begin
          report($sformatf("write of position %0d in the wrong cycle", write_index));
        end
        if (upd_wr_valid != expected[87] || upd_sh_valid != expected[75]) begin
          report($sformatf("position %0d writes home %0d shadow %0d, expected %0d %0d", write_index,
                           upd_wr_valid, upd_sh_valid, expected[87], expected[75]));
        end
        if (upd_wr_valid && {upd_wr_bank, upd_wr_addr, upd_wr_data} != {expected[86:76], expected[63:0]}) begin
          report($sformatf("position %0d home write %0d/%0d %h, expected %0d/%0d %h", write_index,
                           upd_wr_bank, upd_wr_addr, upd_wr_data, expected[86:84], expected[83:76], expected[63:0]));
        end
        if (upd_sh_valid && {upd_sh_bank, upd_sh_addr, upd_sh_data} != {expected[74:64], expected[63:0]}) begin
          report($sformatf("position %0d shadow write %0d/%0d %h, expected %0d/%0d %h", write_index,
                           upd_sh_bank, upd_sh_addr, upd_sh_data, expected[74:72], expected[71:64], expected[63:0]));
        end
      end
      write_index = write_index + 1;
    end
  end

  // Slot fills
  always @(posedge clk) begin
    if (rst_n && fill_valid) begin
      if (fill_index >= fill_count) begin
        report("fill without a shadow job");
      end else if ({fill_slot, fill_context, fill_rank, fill_shift} != fills[fill_index][14:0]) begin
        report($sformatf("fill %0d is slot %0d context %0d rank %0d shift %0d, expected %h", fill_index,
                         fill_slot, fill_context, fill_rank, fill_shift, fills[fill_index]));
      end
      fill_index = fill_index + 1;
    end
  end

  // Job driver
  task automatic drive_idle();
    job_valid   = 1'b0;
    job_kind    = 2'($urandom);
    job_context = 6'($urandom);
    job_data    = {8{$urandom}};
    job_trigger = 1'($urandom);
    job_slot    = 2'($urandom);
    job_rank    = 3'($urandom);
    ctrl_k      = 4'($urandom);
    ctrl_m      = 4'($urandom);
  endtask

  initial begin
    int counts;
    int idle;
    logic [283:0] job;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit/pwg_updater";
    end
    counts = $fopen({directory, "/counts.txt"}, "r");
    if (counts == 0 || $fscanf(counts, "%d %d %d", job_count, write_count, fill_count) != 3) begin
      $display("ERROR vectors not found in %s", directory);
      $display("UNIT FAIL");
      $finish;
    end
    $fclose(counts);
    $readmemh({directory, "/jobs.hex"}, jobs, 0, job_count - 1);
    $readmemh({directory, "/writes.hex"}, writes, 0, write_count - 1);
    $readmemh({directory, "/fills.hex"}, fills, 0, fill_count - 1);

    cycle       = 0;
    errors      = 0;
    conflicts   = 0;
    accepted    = 0;
    read_index  = 0;
    write_index = 0;
    fill_index  = 0;
    gaps_seen   = '0;
    scan_en     = 1'b0;
    rst_n       = 1'b0;
    drive_idle();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int j = 0; j < job_count; j++) begin
      job = jobs[j];
      if (j > 0) begin
        while (cycle < accept_cycle[j - 1] + JOB_CYCLES + int'(job[5:0])) begin
          @(negedge clk);
          drive_idle();
        end
      end
      job_valid   = 1'b1;
      job_data    = job[283:28];
      job_kind    = job[27:26];
      job_context = job[25:20];
      job_trigger = job[19];
      job_slot    = job[18:17];
      job_rank    = job[16:14];
      ctrl_k      = job[13:10];
      ctrl_m      = job[9:6];
      if (j > 0 && !job_ready) begin
        report($sformatf("job %0d not ready after a gap of %0d", j, job[5:0]));
      end
      while (!job_ready) begin
        @(negedge clk);
      end
      accept_cycle[j] = cycle;
      if (j > 0 && cycle - accept_cycle[j - 1] - JOB_CYCLES <= LARGEST_GAP) begin
        gaps_seen[cycle - accept_cycle[j - 1] - JOB_CYCLES] = 1'b1;
      end
      accepted = j + 1;
      @(negedge clk);
      drive_idle();
    end

    idle = 0;
    while (idle < IDLE_LIMIT && busy) begin
      @(negedge clk);
      drive_idle();
      idle++;
    end
    repeat (10) @(negedge clk);

    if (busy) begin
      report("busy stays high after the last job");
    end
    if (write_index != write_count) begin
      report($sformatf("%0d writes seen, %0d expected", write_index, write_count));
    end
    if (fill_index != fill_count) begin
      report($sformatf("%0d fills seen, %0d expected", fill_index, fill_count));
    end
    if (!(&gaps_seen)) begin
      report($sformatf("gaps between jobs not all covered: %b", gaps_seen));
    end

    $display("jobs %0d, writes %0d, fills %0d, gaps 0 to %0d covered, bank conflicts %0d",
             accepted, write_index, fill_index, LARGEST_GAP, conflicts);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("errors %0d", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
