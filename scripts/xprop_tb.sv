`timescale 1ns/1ps

`ifndef MDP_LQ_ENTRIES
`define MDP_LQ_ENTRIES 64
`endif

module xprop_tb;

  localparam int LQ_ENTRIES = `MDP_LQ_ENTRIES;
  localparam int LQ_POS = $clog2(LQ_ENTRIES) + 1;
  localparam int SQ_POS = 7;
  localparam int CYCLES = 300;                // checked after the reset is first sampled
  localparam int RESET_EDGES = 4;             // the specification's minimum
  localparam real PERIOD_NS = 1.0;
  localparam logic [31:0] LOAD_PC = 32'h0004_1a2c;
  localparam logic [36:0] ADDRESS = 37'h01_2345_6789;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic [3:0]               disp_ld_valid;
  logic [4*32-1:0]          disp_ld_pc;
  logic [4*LQ_POS-1:0]      disp_ld_lq;
  logic [4*SQ_POS-1:0]      disp_ld_sq;
  logic [3:0]               disp_st_valid;
  logic [4*SQ_POS-1:0]      disp_st_sq;
  wire                      disp_ready;
  logic                     csr_req;
  logic                     csr_write;
  logic [1:0]               csr_addr;
  logic [31:0]              csr_wdata;
  wire                      csr_ack;
  wire  [31:0]              csr_rdata;
  logic [2:0]               ldp_valid;
  logic [3*LQ_POS-1:0]      ldp_lq;
  logic [3*37-1:0]          ldp_addr;
  logic [3*8-1:0]           ldp_mask;
  logic [1:0]               stp_valid;
  logic [2*SQ_POS-1:0]      stp_sq;
  logic [2*37-1:0]          stp_addr;
  logic [2*8-1:0]           stp_mask;
  logic [2:0]               ret_ld_count;
  logic [2:0]               ret_st_count;
  logic                     ret_flush;
  logic [LQ_POS-1:0]        ret_flush_lq;
  logic [SQ_POS-1:0]        ret_flush_sq;
  wire                      squash_valid;
  wire  [LQ_POS-1:0]        squash_lq;
  wire  [LQ_ENTRIES-1:0]    rdy_vec;
  logic                     scan_en;
  logic [15:0]              scan_in;
  wire  [15:0]              scan_out;

  mdp dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = -1;                             // rising edges since the first one that samples rst_n low
  int unknown = 0;
  int acknowledges = 0;
  int squashes = 0;
  int ready_rises = 0;
  logic [LQ_ENTRIES-1:0] ready_before = '0;

  // CHECK
  // From the cycle in which the reset holds every control output low, each of them must be 0 or 1 in
  // every cycle. Read data and the squashed position must be known whenever their valid is 1.
  always @(negedge clk) begin
    if (cycle >= 2 && cycle < CYCLES + 2) begin
      check("disp_ready", $isunknown(disp_ready));
      check("csr_ack", $isunknown(csr_ack));
      check("squash_valid", $isunknown(squash_valid));
      check("rdy_vec", $isunknown(rdy_vec));
      if (csr_ack === 1'b1) begin
        check("csr_rdata with csr_ack", $isunknown(csr_rdata));
        acknowledges++;
      end
      if (squash_valid === 1'b1) begin
        check("squash_lq with squash_valid", $isunknown(squash_lq));
        squashes++;
      end
      if (!$isunknown(rdy_vec)) begin
        ready_rises += $countones(rdy_vec & ~ready_before);
        ready_before = rdy_vec;
      end
    end
  end

  always @(posedge clk) begin
    if (cycle >= 0 || rst_n === 1'b0) begin
      cycle++;
    end
  end

  function automatic void check(string name, bit bad);
    if (bad) begin
      unknown++;
      if (unknown <= 10) begin
        $display("XPROP FAIL cycle %0d: %s is unknown (disp_ready %b csr_ack %b squash_valid %b rdy_vec %h)",
                 cycle, name, disp_ready, csr_ack, squash_valid, rdy_vec);
      end
    end
  endfunction

  // STIMULUS
  // While the block is in reset and until disp_ready rises, every input but the reset and the scan
  // enable is unknown, since the ports ignore them. After that, data fields are unknown whenever their
  // valid is low.
  task automatic unknown_inputs();
    {disp_ld_valid, disp_ld_pc, disp_ld_lq, disp_ld_sq, disp_st_valid, disp_st_sq} = 'x;
    {csr_req, csr_write, csr_addr, csr_wdata} = 'x;
    {ldp_valid, ldp_lq, ldp_addr, ldp_mask, stp_valid, stp_sq, stp_addr, stp_mask} = 'x;
    {ret_ld_count, ret_st_count, ret_flush, ret_flush_lq, ret_flush_sq} = 'x;
  endtask

  task automatic idle();
    disp_ld_valid = '0;
    disp_st_valid = '0;
    {disp_ld_pc, disp_ld_lq, disp_ld_sq, disp_st_sq} = 'x;
    csr_req = 1'b0;
    {csr_write, csr_addr, csr_wdata} = 'x;
    ldp_valid = '0;
    stp_valid = '0;
    {ldp_lq, ldp_addr, ldp_mask, stp_sq, stp_addr, stp_mask} = 'x;
    ret_ld_count = '0;
    ret_st_count = '0;
    ret_flush = 1'b0;
    {ret_flush_lq, ret_flush_sq} = 'x;
  endtask

  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      idle();
    end
  endtask

  task automatic register_access(logic write, logic [1:0] address, logic [31:0] data);
    @(negedge clk);
    idle();
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : 'x;
    for (int wait_cycles = 0; csr_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 10) begin
        $display("XPROP FAIL cycle %0d: no csr_ack within 10 cycles", cycle);
        $finish;
      end
      @(negedge clk);
    end
    step();
  endtask

  task automatic dispatch(int slot, logic load, logic [LQ_POS-1:0] lq, logic [SQ_POS-1:0] sq);
    if (load) begin
      disp_ld_valid[slot] = 1'b1;
      disp_ld_pc[32*slot +: 32] = LOAD_PC + 32'(slot);
      disp_ld_lq[LQ_POS*slot +: LQ_POS] = lq;
      disp_ld_sq[SQ_POS*slot +: SQ_POS] = sq;
    end
    else begin
      disp_st_valid[slot] = 1'b1;
      disp_st_sq[SQ_POS*slot +: SQ_POS] = sq;
    end
  endtask

  task automatic execute(int pipe, logic [LQ_POS-1:0] lq);
    ldp_valid[pipe] = 1'b1;
    ldp_lq[LQ_POS*pipe +: LQ_POS] = lq;
    ldp_addr[37*pipe +: 37] = ADDRESS;
    ldp_mask[8*pipe +: 8] = 8'hff;
  endtask

  task automatic resolve(int pipe, logic [SQ_POS-1:0] sq, logic [36:0] address);
    stp_valid[pipe] = 1'b1;
    stp_sq[SQ_POS*pipe +: SQ_POS] = sq;
    stp_addr[37*pipe +: 37] = address;
    stp_mask[8*pipe +: 8] = 8'h0f;
  endtask

  initial begin
    scan_en = 1'b0;
    scan_in = 'x;
    rst_n = 1'bx;
    unknown_inputs();

    // RESET
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int wait_cycles = 0; disp_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 10) begin
        $display("XPROP FAIL cycle %0d: disp_ready did not rise within 10 cycles of the reset", cycle);
        $finish;
      end
      @(negedge clk);
    end
    idle();
    step(3);

    // REGISTER PORT
    register_access(1'b0, 2'd0, 'x);
    register_access(1'b1, 2'd0, 32'h1);
    register_access(1'b0, 2'd1, 'x);

    // VIOLATION WHILE THE FIRST SWEEP RUNS
    // Store {0,0} and load {0,0}, whose next store is {0,1}. The load executes first, then the store
    // resolves to an overlapping address, which squashes the load. The store retires at N+4 and the
    // load is flushed.
    @(negedge clk);
    idle();
    dispatch(0, 1'b0, '0, 7'd0);
    dispatch(0, 1'b1, '0, 7'd1);
    step(3);
    execute(0, '0);
    step(2);
    resolve(0, 7'd0, ADDRESS);
    step(4);
    ret_st_count = 3'd1;
    step();
    ret_flush = 1'b1;
    ret_flush_lq = '0;
    ret_flush_sq = 7'd1;
    step();

    // PREDICTION AFTER THE SWEEP
    // Two stores and two loads of the same PCs, after the first pass has cleared the tables. The
    // stores resolve to other addresses and retire; the loads are flushed once ready.
    while (cycle < 160) begin
      step();
    end
    dispatch(0, 1'b0, '0, 7'd1);
    dispatch(1, 1'b0, '0, 7'd2);
    dispatch(0, 1'b1, '0, 7'd3);
    dispatch(1, 1'b1, LQ_POS'(1), 7'd3);
    step(6);
    execute(0, '0);
    execute(1, LQ_POS'(1));
    step();
    resolve(0, 7'd1, ADDRESS + 37'd64);
    resolve(1, 7'd2, ADDRESS + 37'd128);
    step(5);
    ret_st_count = 3'd2;
    step();
    for (int wait_cycles = 0; wait_cycles < 20 && rdy_vec[1:0] !== 2'b11; wait_cycles++) begin
      step();
    end
    ret_flush = 1'b1;
    ret_flush_lq = '0;
    ret_flush_sq = 7'd3;
    step();

    // COUNTERS
    // Addresses 2 and 3, after the squash and the row writes above.
    register_access(1'b0, 2'd2, 'x);
    register_access(1'b0, 2'd3, 'x);

    while (cycle < CYCLES + 2) begin
      step();
    end

    // SUMMARY
    $display("XPROP %0d cycles checked from reset, %0d acknowledges, %0d squashes, %0d ready rises, %0d unknown",
             CYCLES, acknowledges, squashes, ready_rises, unknown);
    if (unknown == 0 && acknowledges == 5) begin
      $display("XPROP PASS");
    end
    else begin
      if (acknowledges != 5) begin
        $display("XPROP FAIL %0d acknowledges for 5 requests", acknowledges);
      end
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
