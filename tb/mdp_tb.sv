module mdp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mdp_ref_pkg::*;
  import mdp_bench_pkg::*;
  import mdp_gate_pkg::*;

  // PORTS
  logic                      clk;
  logic                      rst_n;
  logic [3:0]                disp_ld_valid;
  logic [4*32-1:0]           disp_ld_pc;
  logic [4*LQ_POS-1:0]       disp_ld_lq;
  logic [4*SQ_POS-1:0]       disp_ld_sq;
  logic [3:0]                disp_st_valid;
  logic [4*SQ_POS-1:0]       disp_st_sq;
  logic                      disp_ready;
  logic                      csr_req;
  logic                      csr_write;
  logic [1:0]                csr_addr;
  logic [31:0]               csr_wdata;
  logic                      csr_ack;
  logic [31:0]               csr_rdata;
  logic [2:0]                ldp_valid;
  logic [3*LQ_POS-1:0]       ldp_lq;
  logic [3*37-1:0]           ldp_addr;
  logic [3*8-1:0]            ldp_mask;
  logic [1:0]                stp_valid;
  logic [2*SQ_POS-1:0]       stp_sq;
  logic [2*37-1:0]           stp_addr;
  logic [2*8-1:0]            stp_mask;
  logic [2:0]                ret_ld_count;
  logic [2:0]                ret_st_count;
  logic                      ret_flush;
  logic [LQ_POS-1:0]         ret_flush_lq;
  logic [SQ_POS-1:0]         ret_flush_sq;
  logic                      squash_valid;
  logic [LQ_POS-1:0]         squash_lq;
  logic [LQ_ENTRIES-1:0]     rdy_vec;
  logic                      scan_en;
  logic [15:0]               scan_in;
  logic [15:0]               scan_out;

  mdp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .disp_ld_valid (disp_ld_valid),
    .disp_ld_pc    (disp_ld_pc),
    .disp_ld_lq    (disp_ld_lq),
    .disp_ld_sq    (disp_ld_sq),
    .disp_st_valid (disp_st_valid),
    .disp_st_sq    (disp_st_sq),
    .disp_ready    (disp_ready),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .ldp_valid     (ldp_valid),
    .ldp_lq        (ldp_lq),
    .ldp_addr      (ldp_addr),
    .ldp_mask      (ldp_mask),
    .stp_valid     (stp_valid),
    .stp_sq        (stp_sq),
    .stp_addr      (stp_addr),
    .stp_mask      (stp_mask),
    .ret_ld_count  (ret_ld_count),
    .ret_st_count  (ret_st_count),
    .ret_flush     (ret_flush),
    .ret_flush_lq  (ret_flush_lq),
    .ret_flush_sq  (ret_flush_sq),
    .squash_valid  (squash_valid),
    .squash_lq     (squash_lq),
    .rdy_vec       (rdy_vec),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  mdp_ref        model;
  mdp_driver     core;
  mdp_port_rules rules;
  mdp_traffic    traffic;
  mdp_inputs_t   drive;
  mdp_outputs_t  seen;
  longint        cycle;
  longint        max_cycles;
  string         test_name;
  string         inject;
  int            seed;
  real           period_ns;
  int            high_ps;
  int            low_ps;
  bit            reset_drive;
  bit            test_done;
  bit            stop_now;
  longint        reset_low_cycle;
  longint        reset_high_cycle;
  longint        window_start_cycle;
  longint        window_start_rows;
  longint        mismatches;
  longint        checks;
  longint        directed_checks;
  int            case_number;
  bit            expect_injected;
  longint        first_release;
  longint        replay_squash_cycle;
  longint        old_entry_cycle;
  lq_pos_t       old_entry_lq;
  bit [31:0]     marked_squashes;
  bit [31:0]     marked_waits;
  bit            read_after_lost_events;
  bit            read_after_reset;
  bit [31:0]     fault_pc;        // PC whose loads read a forced ready bit from D+5 under +inject=train_off_meeting
  longint        gate_compares;
  bit            gate_cells;      // the clock gate cells report, so every gate is judged at its own pins
  bit            gates_required;
  int            gate_seen [GATES];
  bit            gate_want [GATES];
  logic          read_enable_seen [MACRO_COUNT];
  logic          write_enable_seen [MACRO_COUNT];
  int            read_clocks_seen [MACRO_COUNT];
  int            write_clocks_seen [MACRO_COUNT];

  assign rst_n         = drive.rst_n;
  assign disp_ld_valid = drive.disp_ld_valid;
  assign disp_ld_pc    = drive.disp_ld_pc;
  assign disp_ld_lq    = drive.disp_ld_lq;
  assign disp_ld_sq    = drive.disp_ld_sq;
  assign disp_st_valid = drive.disp_st_valid;
  assign disp_st_sq    = drive.disp_st_sq;
  assign csr_req       = drive.csr_req;
  assign csr_write     = drive.csr_write;
  assign csr_addr      = drive.csr_addr;
  assign csr_wdata     = drive.csr_wdata;
  assign ldp_valid     = drive.ldp_valid;
  assign ldp_lq        = drive.ldp_lq;
  assign ldp_addr      = drive.ldp_addr;
  assign ldp_mask      = drive.ldp_mask;
  assign stp_valid     = drive.stp_valid;
  assign stp_sq        = drive.stp_sq;
  assign stp_addr      = drive.stp_addr;
  assign stp_mask      = drive.stp_mask;
  assign ret_ld_count  = drive.ret_ld_count;
  assign ret_st_count  = drive.ret_st_count;
  assign ret_flush     = drive.ret_flush;
  assign ret_flush_lq  = drive.ret_flush_lq;
  assign ret_flush_sq  = drive.ret_flush_sq;
  assign scan_en       = 1'b0;
  assign scan_in       = '0;

  // CLOCK
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // COMPARE WITH THE MODEL
  task automatic compare_outputs();
    mdp_outputs_t want = model.out;
    if (inject == "model" && cycle == 400) want.rdy_vec[0] = !want.rdy_vec[0];
    if (inject == "reset_timing" && cycle > 300) want.disp_ready = disp_ready;
    if (inject == "counter_model" && cycle > 300 && bench_log::errors == 0 && want.csr_ack && rules.csr_held_addr >= 2)
      want.csr_rdata = want.csr_rdata + 32'd1;
    checks++;
    if (disp_ready !== want.disp_ready) mismatch("disp_ready", {31'b0, disp_ready}, {31'b0, want.disp_ready});
    if (csr_ack !== want.csr_ack) mismatch("csr_ack", {31'b0, csr_ack}, {31'b0, want.csr_ack});
    if (csr_rdata !== want.csr_rdata) mismatch("csr_rdata", csr_rdata, want.csr_rdata);
    if (squash_valid !== want.squash_valid) mismatch("squash_valid", {31'b0, squash_valid}, {31'b0, want.squash_valid});
    if (squash_lq !== want.squash_lq) mismatch("squash_lq", 32'(squash_lq), 32'(want.squash_lq));
    if (rdy_vec !== want.rdy_vec)
      for (int r = 0; r < LQ_ENTRIES; r++)
        if (rdy_vec[r] !== want.rdy_vec[r]) mismatch($sformatf("rdy_vec[%0d]", r), {31'b0, rdy_vec[r]}, {31'b0, want.rdy_vec[r]});
  endtask

  task automatic mismatch(string name, logic [31:0] dut_value, logic [31:0] model_value);
    mismatches++;
    bench_log::fail($sformatf("%s is %h, the model expects %h", name, dut_value, model_value));
  endtask

  // GATE CHECKS
  // The cell models count the openings of every gate since the last falling edge, which the model
  // predicts for the rising edge just passed. Openings are taken in every cycle and judged once the first
  // reset has acted. Sign-off's netlist runs simulate the clock gate cells as logic, so no gate reports
  // there, and the SRAM gates are then judged at the macro pins alone. +gates=cells makes gate reports
  // compulsory, as in the project's own netlist run.
  task automatic compare_gates(bit judge);
    bit complete;
    string found;
    for (int slot = 0; slot < GATES; slot++) begin
      gate_seen[slot] = mdp_gate_pkg::gate_openings[slot];
      mdp_gate_pkg::gate_openings[slot] = 0;
    end
    for (int index = 0; index < MACRO_COUNT; index++) begin
      read_enable_seen[index] = mdp_gate_pkg::macro_read_enable[index];
      write_enable_seen[index] = mdp_gate_pkg::macro_write_enable[index];
      read_clocks_seen[index] = mdp_gate_pkg::macro_read_clocks[index];
      write_clocks_seen[index] = mdp_gate_pkg::macro_write_clocks[index];
      mdp_gate_pkg::macro_read_clocks[index] = 0;
      mdp_gate_pkg::macro_write_clocks[index] = 0;
    end

    if (cycle == 1) begin
      gate_cells = gate_reports() > 0 || gates_required;
      found = census(LQ_ENTRIES, gate_cells, complete);
      if (inject == "gate_census") complete = 1'b0;
      directed_checks++;
      if (!complete)
        bench_log::fail($sformatf("gate check: found %s, expected %0d matrix row gates, %0d CAM row gates, %0d read gates, %0d write gates and %0d macros, each once",
                                  found, gate_cells ? LQ_ENTRIES : 0, gate_cells ? LQ_ENTRIES : 0,
                                  gate_cells ? MACRO_COUNT : 0, gate_cells ? MACRO_COUNT : 0, MACRO_COUNT));
      if (!gate_cells)
        $display("gate check: no clock gate cell reports in this build, so the row gates go unchecked and the SRAM gates are judged at the macro pins");
    end
    if (!judge) return;

    for (int slot = 0; slot < GATES; slot++) gate_want[slot] = 1'b0;
    for (int r = 0; r < LQ_ENTRIES; r++) begin
      gate_want[MATRIX_BASE + r] = model.matrix_gate[r];
      gate_want[CAM_BASE + r] = model.cam_gate[r];
    end
    for (int index = 0; index < MACRO_COUNT; index++) begin
      gate_want[READ_BASE + index] = model.read_gate[index / MACROS][index % MACROS];
      gate_want[WRITE_BASE + index] = model.write_gate[index / MACROS][index % MACROS];
    end
    inject_gates();

    gate_compares++;
    for (int slot = 0; slot < GATES && gate_cells; slot++) begin
      if (gate_seen[slot] > 1)
        bench_log::fail($sformatf("gate check: %s opened %0d times at one edge", gate_name(slot), gate_seen[slot]));
      else if (gate_seen[slot] == 1 && !gate_want[slot])
        bench_log::fail($sformatf("gate check: %s opened outside its rule%s", gate_name(slot), gate_state(slot)));
      else if (gate_seen[slot] == 0 && gate_want[slot])
        bench_log::fail($sformatf("gate check: %s stayed closed where its rule opens it%s", gate_name(slot), gate_state(slot)));
    end
    // the same ports at the macro: its clock pins, and the enables at their edges
    for (int index = 0; index < MACRO_COUNT; index++) begin
      if (read_clocks_seen[index] != int'(gate_want[READ_BASE + index]))
        bench_log::fail($sformatf("gate check: rclk of %s rose %0d times at an edge where the read gate's rule gives %0d",
                                  macro_name(index), read_clocks_seen[index], gate_want[READ_BASE + index]));
      else if (read_clocks_seen[index] > 0 && mdp_gate_pkg::macro_read_at_clock[index] !== 1'b1)
        bench_log::fail($sformatf("gate check: rclk of %s rose with ren_in %b", macro_name(index),
                                  mdp_gate_pkg::macro_read_at_clock[index]));
      if (write_clocks_seen[index] != int'(gate_want[WRITE_BASE + index]))
        bench_log::fail($sformatf("gate check: wclk of %s rose %0d times at an edge where the write gate's rule gives %0d",
                                  macro_name(index), write_clocks_seen[index], gate_want[WRITE_BASE + index]));
      else if (write_clocks_seen[index] > 0 && mdp_gate_pkg::macro_write_at_clock[index] !== 1'b1)
        bench_log::fail($sformatf("gate check: wclk of %s rose with wen_in %b", macro_name(index),
                                  mdp_gate_pkg::macro_write_at_clock[index]));
    end
    for (int index = 0; index < MACRO_COUNT && gate_cells; index++) begin
      if (read_enable_seen[index] !== mdp_gate_pkg::gate_enable[READ_BASE + index])
        bench_log::fail($sformatf("gate check: %s has ren_in %b and its read gate an enable of %b", macro_name(index),
                                  read_enable_seen[index], mdp_gate_pkg::gate_enable[READ_BASE + index]));
      if (write_enable_seen[index] !== mdp_gate_pkg::gate_enable[WRITE_BASE + index])
        bench_log::fail($sformatf("gate check: %s has wen_in %b and its write gate an enable of %b", macro_name(index),
                                  write_enable_seen[index], mdp_gate_pkg::gate_enable[WRITE_BASE + index]));
    end
  endtask

  // What the model holds for a matrix row, to tell a write from a clear in a report.
  function automatic string gate_state(int slot);
    int r = slot - MATRIX_BASE;
    if (slot >= CAM_BASE) return "";
    return $sformatf(" (load %s, row %s, %0d bits set)", model.load_valid[r] ? "live" : "free",
                     model.load_pending[r] ? "pending" : "written", $countones(model.row[r]));
  endfunction

  // The first gate of a kind whose rule opens it, or keeps it closed, at this edge.
  function automatic int gate_where(int base, int count, bit open);
    for (int slot = base; slot < base + count; slot++)
      if (gate_want[slot] == open) return slot;
    return -1;
  endfunction

  function automatic void inject_gates();
    int slot = -1;
    if (inject == "" || bench_log::errors > 0 || cycle < 300) return;
    case (inject)
      "gate_matrix_extra":  slot = gate_where(MATRIX_BASE, LQ_ENTRIES, 1'b0);
      "gate_matrix_missed": slot = gate_where(MATRIX_BASE, LQ_ENTRIES, 1'b1);
      "gate_cam_extra":     slot = gate_where(CAM_BASE, LQ_ENTRIES, 1'b0);
      "gate_cam_missed":    slot = gate_where(CAM_BASE, LQ_ENTRIES, 1'b1);
      "gate_read_extra":    slot = gate_where(READ_BASE, MACRO_COUNT, 1'b0);
      "gate_read_missed":   slot = gate_where(READ_BASE, MACRO_COUNT, 1'b1);
      "gate_write_extra":   slot = gate_where(WRITE_BASE, MACRO_COUNT, 1'b0);
      "gate_write_missed":  slot = gate_where(WRITE_BASE, MACRO_COUNT, 1'b1);
      "gate_twice":         slot = gate_where(MATRIX_BASE, LQ_ENTRIES, 1'b1);
      "macro_ren":          read_enable_seen[5] = !read_enable_seen[5];
      "macro_wen":          write_enable_seen[10] = !write_enable_seen[10];
      "macro_rclk_extra":   read_clocks_seen[7] += 1;
      "macro_wclk_missed":  if (gate_want[WRITE_BASE + 3]) write_clocks_seen[3] = 0;
      default: ;
    endcase
    if (slot < 0) return;
    if (inject == "gate_twice") gate_seen[slot] = 2;
    else gate_seen[slot] = gate_want[slot] ? 0 : 1;
  endfunction

  // The checkers judge only after the first reset has acted.
  task automatic sample_outputs();
    seen.disp_ready = disp_ready;
    seen.csr_ack = csr_ack;
    seen.csr_rdata = csr_rdata;
    seen.squash_valid = squash_valid;
    seen.squash_lq = squash_lq;
    seen.rdy_vec = rdy_vec;
    inject_outputs();
  endtask

  // FAULT INJECTION
  // +inject=NAME feeds one check a wrong output or a rule-breaking input, to show that the check fails.
  // Each stays active until the first error.
  function automatic void inject_outputs();
    if (inject == "" || bench_log::errors > 0 || cycle < 8) return;
    case (inject)
      "rdy_stray": if (cycle == 20) seen.rdy_vec[LQ_ENTRIES-1] = 1'b1;
      "rdy_early":
        if (cycle > 300)
          for (int r = 0; r < LQ_ENTRIES; r++)
            if (rules.load_disp[r] == cycle - 2) seen.rdy_vec[r] = 1'b1;
      "rdy_freed":
        if (cycle > 300)
          for (int r = 0; r < LQ_ENTRIES; r++)
            if (rules.load_freed[r] > rules.load_disp[r] && rules.load_freed[r] <= cycle - 2) seen.rdy_vec[r] = 1'b1;
      "head_stuck": if (cycle > 300) seen.rdy_vec = '0;
      "squash_dead":
        if (cycle > 300) begin
          seen.squash_valid = 1'b1;
          seen.squash_lq = lq_from_lin(lq_lin_wrap(rules.lq_tail + 1));
        end
      "squash_flushed":
        for (int r = 0; r < LQ_ENTRIES; r++)
          if (rules.load_flushed[r] >= cycle - 4 && rules.load_flushed[r] < cycle) begin
            seen.squash_valid = 1'b1;
            seen.squash_lq = lq_from_lin(r);
          end
      "squash_unexecuted", "squash_causeless":
        if (cycle > 300)
          for (int k = 0; k < rules.lq_count(); k++) begin
            int lin = lq_lin_wrap(rules.lq_head + k);
            bit executed = rules.load_first_exec[lin % LQ_ENTRIES] >= 0 && rules.load_exec[lin % LQ_ENTRIES] < cycle - 3;
            if (executed == (inject == "squash_causeless")) begin
              seen.squash_valid = 1'b1;
              seen.squash_lq = lq_from_lin(lin);
              break;
            end
          end
      "csr_value":
        if (seen.csr_ack) seen.csr_rdata[5] = !seen.csr_rdata[5];
      "csr_extra":
        if (cycle > 300 && rules.csr_state == 0) seen.csr_ack = 1'b1;
      "csr_missing":
        if (seen.csr_ack) begin
          seen.csr_ack = 1'b0;
          seen.csr_rdata = '0;
        end
      "csr_rdata_idle":
        if (cycle > 300 && !seen.csr_ack) seen.csr_rdata = 32'h1;
      "replay_dropped":
        if (cycle == replay_squash_cycle) begin
          seen.squash_valid = 1'b0;
          seen.squash_lq = '0;
        end
      "replay_old_entry":
        if (cycle == old_entry_cycle) begin
          seen.squash_valid = 1'b1;
          seen.squash_lq = old_entry_lq;
        end
      "squashes_off":
        if (cycle > 300 && counter_read_acked(2'd2)) seen.csr_rdata = seen.csr_rdata + 32'd1;
      "squashes_write_lost":
        if (read_after_lost_events && counter_read_acked(2'd2)) seen.csr_rdata = seen.csr_rdata + 32'd1;
      "waits_write_lost":
        if (read_after_lost_events && counter_read_acked(2'd3)) seen.csr_rdata = seen.csr_rdata + 32'd4;
      "waits_wrap":
        if (counter_read_acked(2'd3) && seen.csr_rdata == '1) seen.csr_rdata = 32'h1;
      "waits_over":
        if (counter_read_acked(2'd3)) seen.csr_rdata = seen.csr_rdata + 32'd1;
      "waits_missed":
        if (counter_read_acked(2'd3) && seen.csr_rdata > rules.waits_floor) seen.csr_rdata = seen.csr_rdata - 32'd1;
      "workload_waits":
        if (counter_read_acked(2'd3)) seen.csr_rdata = '0;
      "reset_kept":
        if (read_after_reset && counter_read_acked(2'd2)) seen.csr_rdata = seen.csr_rdata | 32'h500;
      "ctrl_bit2_read":
        if (seen.csr_ack && rules.csr_state == 2 && rules.csr_held_addr == 2'd0) seen.csr_rdata[2] = 1'b0;
      "ctrl_bit2_reset":
        if (read_after_reset && seen.csr_ack && rules.csr_state == 2 && rules.csr_held_addr == 2'd0)
          seen.csr_rdata[2] = 1'b1;
      "train_off_meeting", "train_off_meeting_late":
        for (int r = 0; r < LQ_ENTRIES; r++)
          if (core.lq_slot[r] != null)
            if (core.lq_slot[r].pc == fault_pc && cycle >= core.lq_slot[r].disp_cycle + 5)
              seen.rdy_vec[r] = (inject == "train_off_meeting");
      default: ;
    endcase
  endfunction

  function automatic bit counter_read_acked(bit [1:0] addr);
    return seen.csr_ack && rules.csr_state == 2 && rules.csr_held_addr == addr && !rules.csr_held_write;
  endfunction

  function automatic void inject_inputs(ref mdp_inputs_t next);
    if (inject == "" || bench_log::errors > 0 || cycle < 300 || !model.out.disp_ready) return;
    case (inject)
      "count_over": next.ret_ld_count = 3'd5;
      "load_sq_out":
        if (next.disp_ld_valid[0]) next.disp_ld_sq[0] = sq_from_lin(sq_lin(next.disp_ld_sq[0]) + 9);
      "flush_range":
        if (!next.ret_flush) begin
          next.ret_flush = 1'b1;
          next.ret_flush_lq = lq_from_lin(lq_lin_wrap(rules.lq_tail + 2));
          next.ret_flush_sq = sq_from_lin(sq_lin_wrap(rules.sq_tail + 2));
        end
      "flush_retired":
        if (!next.ret_flush && next.ret_ld_count > 0) begin
          next.ret_flush = 1'b1;
          next.ret_flush_lq = lq_from_lin(rules.lq_head);
          next.ret_flush_sq = sq_from_lin(rules.sq_tail);
        end
      "flush_retired_sq":
        if (!next.ret_flush && next.ret_st_count > 0) begin
          next.ret_flush = 1'b1;
          next.ret_flush_lq = lq_from_lin(rules.lq_tail);
          next.ret_flush_sq = sq_from_lin(rules.sq_head);
        end
      "ldp_dead": begin
        next.ldp_valid[0] = 1'b1;
        next.ldp_lq[0] = lq_from_lin(lq_lin_wrap(rules.lq_tail + 3));
      end
      "ldp_twice":
        if (next.ldp_valid[0]) begin
          next.ldp_valid[1] = 1'b1;
          next.ldp_lq[1] = next.ldp_lq[0];
        end
      "stp_dead": begin
        next.stp_valid[0] = 1'b1;
        next.stp_sq[0] = sq_from_lin(sq_lin_wrap(rules.sq_tail + 2));
      end
      "slot_gap":
        if (next.disp_ld_valid[3] && next.disp_st_valid[3]) begin
          next.disp_ld_lq[3] = lq_from_lin(lq_lin(next.disp_ld_lq[3]) + 1);
          next.disp_st_sq[3] = sq_from_lin(sq_lin(next.disp_st_sq[3]) + 1);
        end
      "train_off_lost", "train_off_lost_sweep":
        if (next.csr_req && next.csr_write && next.csr_addr == 2'd0) next.csr_wdata[2] = 1'b0;
      default: ;
    endcase
  endfunction

  // explicit reset timing: disp_ready high at A+2, low from A+3 through T+2, high from T+3
  task automatic check_reset_timing();
    logic ready = disp_ready;
    if (reset_low_cycle < 0) return;
    if (inject == "reset_timing" && cycle > 300 && bench_log::errors == 0) ready = !ready;
    directed_checks++;
    if (reset_low_cycle > 0 && cycle == reset_low_cycle + 2 && ready !== 1'b1)
      bench_log::fail("disp_ready fell before cycle A+3 of the reset");
    if (cycle >= reset_low_cycle + 3 && (reset_high_cycle < 0 || cycle <= reset_high_cycle + 2)) begin
      if (ready !== 1'b0) bench_log::fail("disp_ready is not 0 during reset");
      if (rdy_vec !== '0) bench_log::fail("rdy_vec is not 0 during reset");
      if (squash_valid !== 1'b0) bench_log::fail("squash_valid is not 0 during reset");
      if (csr_ack !== 1'b0) bench_log::fail("csr_ack is not 0 during reset");
    end
    if (reset_high_cycle >= 0 && cycle == reset_high_cycle + 3) begin
      if (ready !== 1'b1) bench_log::fail("disp_ready is not 1 in cycle T+3 after reset");
      reset_low_cycle = -1;
      reset_high_cycle = -1;
    end
  endtask

  // ONE CYCLE
  // At each falling edge: advance the model over the rising edge just passed, judge the outputs, plan the next inputs.
  task automatic cycle_step();
    mdp_inputs_t next;
    bit judged_before = model.judged;
    cycle++;
    bench_log::cycle = cycle;
    model.step(drive);
    check_reset_timing();
    if (model.judged) compare_outputs();
    compare_gates(judged_before);
    sample_outputs();
    rules.now = cycle;
    rules.check_outputs(seen, model.judged && model.out.disp_ready);
    core.now = cycle;
    next = core.plan(model.out, seen);
    next.rst_n = reset_drive;
    inject_inputs(next);
    rules.check_inputs(next, model.judged && model.out.disp_ready);
    drive = next;
    if (cycle >= max_cycles) begin
      bench_log::fail($sformatf("watchdog: the run did not finish within %0d cycles (%s)", max_cycles, core.describe()));
      stop_now = 1'b1;
    end
    if (bench_log::errors >= 20) stop_now = 1'b1;
    if (inject == "watchdog") begin
      max_cycles = 500;
      core.dispatch_hold = 1'b1;
    end
  endtask

  // DIRECTED HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (!core.idle()) @(posedge clk);
  endtask

  task automatic wait_dispatched(mdp_op op);
    while (op.disp_cycle < 0) @(posedge clk);
  endtask

  task automatic wait_retired(mdp_op op);
    while (op.state == OP_WAITING || op.state == OP_LIVE) @(posedge clk);
  endtask

  task automatic wait_csr_idle();
    while (!core.csr_idle()) @(posedge clk);
  endtask

  task automatic wait_initial_pass();
    while (!model.judged || model.sweep_initial) @(posedge clk);
  endtask

  task automatic csr(bit write, bit [1:0] addr, bit [31:0] wdata);
    core.csr_request(write, addr, wdata);
    wait_csr_idle();
  endtask

  // Drive rst_n low for length rising edges from the next cycle on.
  task automatic apply_reset(int length);
    @(posedge clk);
    reset_drive = 1'b0;
    reset_low_cycle = cycle + 1;
    reset_high_cycle = -1;
    repeat (length) @(posedge clk);
    reset_drive = 1'b1;
    reset_high_cycle = cycle + 1;
  endtask

  // Stop the traffic thread and let the queues drain.
  task automatic stop_traffic();
    test_done = 1'b1;
    wait_cycles(2);
    core.program_queue.delete();
    core.dispatch_hold = 1'b0;
    wait_idle();
  endtask

  task automatic wait_ready();
    while (!(model.judged && model.out.disp_ready)) @(posedge clk);
  endtask

  function automatic void expect_cycle(string what, longint got, longint want);
    directed_checks++;
    if (inject == "expect" && !expect_injected) begin
      want++;
      expect_injected = 1'b1;
    end
    if (got != want) bench_log::fail($sformatf("case %0d: %s in cycle %0d, expected %0d", case_number, what, got, want));
  endfunction

  function automatic void expect_true(string what, bit condition);
    directed_checks++;
    if (inject == "expect_true" && !expect_injected) begin
      condition = !condition;
      expect_injected = 1'b1;
    end
    if (!condition) bench_log::fail($sformatf("case %0d: %s", case_number, what));
  endfunction

  function automatic void expect_value(string what, bit [31:0] got, bit [31:0] want);
    directed_checks++;
    if (got != want) bench_log::fail($sformatf("case %0d: %s reads %h, expected %h", case_number, what, got, want));
  endfunction

  // A register access, with csr_rdata as seen at the port and the cycle in which the block captured it.
  task automatic csr_access(bit write, bit [1:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output longint capture);
    csr(write, addr, wdata);
    rdata = core.csr_seen_rdata;
    capture = core.csr_done_cycle - 2;
  endtask

  // The request is on the port from cycle target, so an idle block captures it there.
  task automatic csr_at(longint target, bit write, bit [1:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    longint capture;
    wait_until(target - 1);
    csr_access(write, addr, wdata, rdata, capture);
    expect_cycle($sformatf("capture of the %s of address %0d", write ? "write" : "read", addr), capture, target);
  endtask

  task automatic read_counter(bit [1:0] addr, output bit [31:0] value);
    longint capture;
    csr_access(1'b0, addr, 32'h0, value, capture);
  endtask

  task automatic write_counter(bit [1:0] addr, bit [31:0] value);
    bit [31:0] rdata;
    longint capture;
    csr_access(1'b1, addr, value, rdata, capture);
    expect_value($sformatf("write of %h to address %0d", value, addr), rdata, value);
  endtask

  task automatic counters_mark();
    read_counter(2'd2, marked_squashes);
    read_counter(2'd3, marked_waits);
  endtask

  // Both counters against the marked values plus the events that the case counts.
  task automatic counters_expect(string what, int squashes, int waits);
    bit [31:0] value;
    read_counter(2'd2, value);
    expect_value({"SQUASHES ", what}, value, marked_squashes + 32'(squashes));
    read_counter(2'd3, value);
    expect_value({"WAITS ", what}, value, marked_waits + 32'(waits));
  endtask

  task automatic waits_mark();
    read_counter(2'd3, marked_waits);
  endtask

  task automatic waits_expect(string what, int rows);
    bit [31:0] value;
    read_counter(2'd3, value);
    expect_value({"WAITS ", what}, value, marked_waits + 32'(rows));
  endtask

  function automatic mdp_op new_load(bit [31:0] pc, bit [36:0] addr, bit [7:0] mask);
    mdp_op load = new(1'b1);
    load.pc = pc;
    load.addr = addr;
    load.mask = mask;
    return load;
  endfunction

  function automatic mdp_op new_store(bit [36:0] addr, bit [7:0] mask, int resolve_delay);
    mdp_op store = new(1'b0);
    store.addr = addr;
    store.mask = mask;
    store.resolve_delay = resolve_delay;
    return store;
  endfunction

  function automatic mdp_op filler_store();
    return new_store(traffic.fresh_addr(), 8'hff, 1);
  endfunction

  // PC whose table entry is exactly the given index
  function automatic bit [31:0] pc_for_entry(int entry);
    return 32'(entry & 1023);
  endfunction

  // Put stores ahead so that the next store dispatched takes SQ index target.
  function automatic void pad_stores_to(int target);
    int pads = (target - (core.sq_tail % SQ_ENTRIES) + SQ_ENTRIES) % SQ_ENTRIES;
    repeat (pads) core.push(filler_store());
  endfunction

  function automatic void pad_loads_to(int target);
    int pads = (target - (core.lq_tail % LQ_ENTRIES) + LQ_ENTRIES) % LQ_ENTRIES;
    repeat (pads) core.push(new_load(pc_for_entry(9), traffic.fresh_addr(), 8'hff));
  endfunction

  // Drain, then pad both queues so that the next store takes the last SQ index and the next load the last LQ index.
  task automatic queues_to_wrap(bit loads_too = 1'b1);
    wait_idle();
    pad_stores_to(SQ_ENTRIES - 1);
    if (loads_too) pad_loads_to(LQ_ENTRIES - 1);
    wait_idle();
  endtask

  // A store held unresolved, distance-1 stores after it, then a load of pc. Returns after the load dispatched.
  task automatic store_then_load(int distance, bit cross_wrap, bit [36:0] store_addr, bit [7:0] store_mask,
                                 bit [36:0] load_addr, bit [7:0] load_mask, bit [31:0] pc,
                                 output mdp_op store, output mdp_op load, input int slot = -1);
    int target;
    if (cross_wrap || distance >= SQ_ENTRIES) target = SQ_ENTRIES - urand(1, (distance < SQ_ENTRIES) ? distance : SQ_ENTRIES);
    else target = urand(0, SQ_ENTRIES - 1 - distance);
    pad_stores_to(target);
    store = new_store(store_addr, store_mask, -2);
    core.push(store);
    repeat (distance - 1) core.push(filler_store());
    load = new_load(pc, load_addr, load_mask);
    load.slot = slot;
    load.group_end = 1'b1;
    core.push(load);
    wait_dispatched(load);
  endtask

  // A violation, at distance 2 unless given, whose squash is on the port in cycle squash (D+6). Returns in the
  // load's dispatch cycle.
  task automatic violation(bit [31:0] pc, output mdp_op load, output longint squash, input int distance = 2);
    mdp_op store;
    bit [36:0] addr = traffic.fresh_addr();
    store_then_load(distance, 1'b0, addr, 8'hff, addr, 8'hff, pc, store, load);
    load.exec_delay = -1;
    load.exec_at = cycle + 2;
    store.resolve_at = cycle + 3;
    squash = cycle + 6;
  endtask

  // A store held unresolved and count loads behind it in one group, returning in their dispatch cycle D. Under
  // force_wait the rows are written together in D+4, each with the store's bit.
  task automatic waiting_group(int count, output mdp_op store, output mdp_op loads [4]);
    wait_idle();
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    for (int i = 0; i < count; i++) begin
      loads[i] = new_load(pc_for_entry(470 + i), traffic.fresh_addr(), 8'hff);
      core.push(loads[i]);
    end
    loads[count - 1].group_end = 1'b1;
    wait_dispatched(loads[count - 1]);
    for (int i = 0; i < count; i++) expect_cycle("load of the waiting group", loads[i].disp_cycle, store.disp_cycle);
  endtask

  // Training of one PC at one distance: violation, squash at N+3, then a later load of the PC waits for its store.
  task automatic alias_case(int distance, bit cross_wrap, bit [7:0] store_mask, bit [7:0] load_mask, int gap);
    mdp_op store;
    mdp_op load;
    bit [31:0] pc = pc_for_entry(case_number * 7 + 3);
    bit [36:0] addr = traffic.fresh_addr();
    bit overlap = (store_mask & load_mask) != 0;
    bit trained = overlap && distance <= 32;
    longint resolved;

    wait_idle();
    store_then_load(distance, cross_wrap, addr, store_mask, addr, load_mask, pc, store, load);
    load.exec_delay = -1;
    load.exec_at = cycle + 2;
    store.resolve_at = cycle + 2 + gap;
    while (store.resolve_cycle < 0) @(posedge clk);
    resolved = store.resolve_cycle;
    wait_until(resolved + 6);
    if (overlap) expect_cycle($sformatf("squash of distance %0d", distance), load.squash_cycle, resolved + 3);
    else expect_cycle($sformatf("no squash for disjoint masks at distance %0d", distance), load.squash_cycle, -1);
    wait_idle();

    store_then_load(distance, cross_wrap, traffic.fresh_addr(), 8'hff, traffic.fresh_addr(), 8'hff, pc, store, load,
                    case_number % 4);
    load.exec_delay = 0;
    load.exec_on_ready = 1'b1;
    wait_until(load.disp_cycle + 9);
    if (trained) begin
      expect_cycle($sformatf("trained load at distance %0d waits", distance), load.ready_cycle, -1);
      store.resolve_at = cycle + 2;
      while (store.resolve_cycle < 0) @(posedge clk);
      wait_until(store.resolve_cycle + 3);
      expect_cycle($sformatf("trained load at distance %0d ready", distance), load.ready_cycle, store.resolve_cycle + 2);
    end else begin
      expect_cycle($sformatf("untrained load at distance %0d ready", distance), load.ready_cycle, load.disp_cycle + 5);
      store.resolve_at = cycle + 2;
    end
    case_number++;
  endtask

  // TESTS
  task automatic test_workload();
    longint rows;
    int sweep_interval = 0;
    realtime pass_starts[$];
    bit [31:0] squash_count;
    bit [31:0] wait_count;
    traffic.period = 16;
    traffic.eager_percent = 5;
    traffic.pool_percent = 5;
    core.random_pipes = 1'b1;
    max_cycles = 8000;
    wait_ready();

    // A measurement of power at a given SWEEP sets it before the traffic starts.
    if ($value$plusargs("sweep=%d", sweep_interval)) begin
      csr(1'b1, 2'd1, 32'(sweep_interval));
      $display("WORKLOAD sweep interval %0d from cycle %0d", sweep_interval, cycle);
    end
    traffic.fill(48);
    fork
      begin
        while (!test_done) begin
          traffic.fill(48);
          @(posedge clk);
        end
      end
    join_none
    // The reach fault stops the retire, and the run, before the first load leaves the LQ.
    if (inject == "reach_short") begin
      core.retire_hold = 1'b1;
      test_done = 1'b1;
      return;
    end

    // Whole sweep periods from the first pass start after cycle 1,000 to the last one, so that a power
    // window between the two figures reads the steady rate at this SWEEP and no part of a pass.
    if (sweep_interval > 0) begin
      fork
        begin
          bit was_active = 1'b0;
          while (!test_done) begin
            @(posedge clk);
            if (model.sweep_active && !was_active && cycle >= 1000) pass_starts.push_back($realtime);
            was_active = model.sweep_active;
          end
        end
      join_none
    end
    wait_until(1000);
    window_start_cycle = cycle;
    window_start_rows = model.row_writes;
    wait_until(6000);
    if (sweep_interval > 0) begin
      expect_true("three sweep periods in the window", pass_starts.size() >= 4);
      $display("FIGURE sweep_start_ns %0.3f", pass_starts[0]);
      $display("FIGURE sweep_end_ns %0.3f", pass_starts[$]);
      $display("WORKLOAD %0d sweep periods of %0d cycles from %0.3f to %0.3f ns", pass_starts.size() - 1,
               sweep_interval + SWEEP_WORDS, pass_starts[0], pass_starts[$]);
    end
    rows = model.row_writes - window_start_rows;
    $display("FIGURE loads_per_cycle %0.3f", real'(rows) / real'(cycle - window_start_cycle));
    expect_true("four loads per cycle", rows >= 4 * (cycle - window_start_cycle));
    expect_true("workload squashes seen", model.squashes > 10);
    expect_true("workload training writes seen", model.train_writes > 10);
    read_counter(2'd2, squash_count);
    read_counter(2'd3, wait_count);
    $display("COUNTERS squashes %0d waits %0d", squash_count, wait_count);
    $display("FIGURE squashes %0d", squash_count);
    $display("FIGURE waits %0d", wait_count);
    expect_true("workload squashes counted", squash_count > 10);
    // Sweep passes clear the trained entries, so a short SWEEP leaves far fewer waiting rows.
    expect_true("workload rows with a set bit counted", wait_count > (sweep_interval > 0 ? 100 : 1000));
    test_done = 1'b1;
  endtask

  task automatic test_alias();
    bit [7:0] store_masks [6] = '{8'h0f, 8'hf0, 8'h01, 8'hff, 8'h3c, 8'h80};
    bit [7:0] load_masks [6]  = '{8'h18, 8'h81, 8'hff, 8'h80, 8'h06, 8'hc0};
    bit [7:0] negative_store [3] = '{8'h0f, 8'h33, 8'h01};
    bit [7:0] negative_load [3]  = '{8'hf0, 8'hcc, 8'h02};
    max_cycles = 60000;
    wait_initial_pass();
    // The faults of the reach check drop the cases across the wrap, or the one at distance 17 in one pass.
    for (int distance = 1; distance <= SQ_ENTRIES; distance++) begin
      int variant = distance % 6;
      bit crossing = (inject != "reach_across");
      if (crossing)
        alias_case(distance, 1'b1, store_masks[variant], load_masks[variant], distance % 4);
      if (distance < SQ_ENTRIES && !(inject == "reach_distance" && distance == 17))
        alias_case(distance, 1'b0, store_masks[(variant + 3) % 6], load_masks[(variant + 3) % 6], (distance + 2) % 4);
      if (distance % 3 == 0 && (crossing || (!distance[0] && distance < SQ_ENTRIES)))
        alias_case(distance, distance[0], negative_store[distance % 3], negative_load[distance % 3], 1);
    end
    alias_two_pipes();
    alias_split_store();
    for (int load_pipe = 0; load_pipe < 3; load_pipe++)
      for (int store_pipe = 0; store_pipe < 2; store_pipe++)
        for (int variant = 0; variant < 3; variant++) begin
          alias_replay(load_pipe, store_pipe, variant, 1'b1);
          alias_replay(load_pipe, store_pipe, variant, 1'b0);
        end
    wait_idle();
  endtask

  // Two stores resolved together on both pipes match one load: one squash, two trained bits.
  task automatic alias_two_pipes();
    mdp_op first;
    mdp_op second;
    mdp_op load;
    bit [36:0] addr = traffic.fresh_addr();
    bit [31:0] pc = pc_for_entry(900);
    longint resolved;
    wait_idle();
    first = new_store(addr, 8'h03, -2);
    core.push(first);
    repeat (4) core.push(filler_store());
    second = new_store(addr, 8'h0c, -2);
    core.push(second);
    repeat (2) core.push(filler_store());
    load = new_load(pc, addr, 8'h0f);
    load.exec_delay = -1;
    core.push(load);
    wait_dispatched(load);
    load.exec_at = cycle + 2;
    first.resolve_at = cycle + 4;
    second.resolve_at = cycle + 4;
    while (first.resolve_cycle < 0) @(posedge clk);
    resolved = first.resolve_cycle;
    wait_until(resolved + 6);
    expect_cycle("squash from both pipes", load.squash_cycle, resolved + 3);
    wait_idle();

    first = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(first);
    repeat (4) core.push(filler_store());
    second = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(second);
    repeat (2) core.push(filler_store());
    load = new_load(pc, traffic.fresh_addr(), 8'hff);
    core.push(load);
    wait_dispatched(load);
    wait_until(load.disp_cycle + 9);
    first.resolve_at = cycle + 1;
    wait_until(cycle + 6);
    expect_cycle("load trained on two distances still waits", load.ready_cycle, -1);
    second.resolve_at = cycle + 1;
    while (second.resolve_cycle < 0) @(posedge clk);
    wait_until(second.resolve_cycle + 3);
    expect_cycle("load trained on two distances ready", load.ready_cycle, second.resolve_cycle + 2);
    case_number++;
  endtask

  // A store that crosses a doubleword resolves as two halves, and the high half matches.
  task automatic alias_split_store();
    mdp_op store;
    mdp_op load;
    bit [36:0] addr = traffic.fresh_addr();
    bit [31:0] pc = pc_for_entry(901);
    longint resolved;
    wait_idle();
    store = new_store(addr, 8'hc0, -2);
    store.split = 1'b1;
    store.addr_high = addr + 1;
    store.mask_high = 8'h01;
    core.push(store);
    repeat (2) core.push(filler_store());
    load = new_load(pc, addr + 1, 8'h03);
    load.exec_delay = -1;
    core.push(load);
    wait_dispatched(load);
    load.exec_at = cycle + 2;
    store.resolve_at = cycle + 3;
    while (store.resolve_cycle < 0) @(posedge clk);
    resolved = store.resolve_cycle;
    wait_until(resolved + 6);
    expect_cycle("squash from the high half of a split store", load.squash_cycle, resolved + 3);
    case_number++;
  endtask

  // A load executed one to three cycles earlier executes again on load_pipe in the cycle N in which a store
  // resolves on store_pipe. Variant 0 overlaps the store with the old CAM entry only, 1 with the new address only,
  // 2 with both. The address that misses is in the store's doubleword with other bytes, or in another doubleword.
  // Only the new address is compared, so a younger load is squashed in N+3 exactly when the new address overlaps,
  // and an older load never.
  task automatic alias_replay(int load_pipe, int store_pipe, int variant, bit younger);
    mdp_op store;
    mdp_op load;
    bit [36:0] addr = traffic.fresh_addr();
    bit [36:0] apart = store_pipe[0] ? traffic.fresh_addr() : addr;
    bit [7:0] apart_mask = store_pipe[0] ? 8'hff : 8'hc3;
    bit old_overlaps = (variant != 1);
    bit new_overlaps = (variant != 0);
    bit squash = younger && new_overlaps;
    string order = "older";
    string part = "both";
    string what;
    longint executed;
    longint resolved;
    if (younger) order = "younger";
    if (variant == 0) part = "old entry";
    if (variant == 1) part = "new address";
    what = $sformatf("%s load replayed on pipe %0d with store pipe %0d, %s overlapping", order, load_pipe, store_pipe, part);
    wait_idle();
    store = new_store(addr, 8'h3c, -2);
    store.pipe = store_pipe;
    load = new_load(pc_for_entry(960 + case_number % 64), old_overlaps ? addr : apart, old_overlaps ? 8'h0c : apart_mask);
    load.exec_delay = -1;
    load.replay_delay = 0;
    load.replay_addr = new_overlaps ? addr : apart;
    load.replay_mask = new_overlaps ? 8'h30 : apart_mask;
    load.pipe = load_pipe;
    if (younger) begin
      core.push(store);
      core.push(filler_store());
      core.push(load);
      load.group_end = 1'b1;
    end else begin
      core.push(load);
      core.push(filler_store());
      core.push(store);
      store.group_end = 1'b1;
    end
    wait_dispatched(load);
    wait_dispatched(store);
    executed = cycle + 2;
    resolved = executed + 1 + case_number % 3;
    load.exec_at = executed;
    load.replay_at = resolved;
    store.resolve_at = resolved;
    if (squash) replay_squash_cycle = resolved + 3;
    if (younger && variant == 0) begin
      old_entry_cycle = resolved + 3;
      old_entry_lq = lq_from_lin(load.lq);
    end
    wait_until(resolved + 6);
    expect_cycle("first execution", load.exec_cycle, executed);
    expect_cycle("replay", load.replay_cycle, resolved);
    expect_cycle("store resolve", store.resolve_cycle, resolved);
    expect_true($sformatf("replay on load pipe %0d and resolve on store pipe %0d", load_pipe, store_pipe),
                load.replay_pipe == load_pipe && store.resolve_pipe == store_pipe);
    if (squash) expect_cycle({"squash of the ", what}, load.squash_cycle, resolved + 3);
    else expect_cycle({"no squash of the ", what}, load.squash_cycle, -1);
    replay_squash_cycle = -1;
    old_entry_cycle = -1;
    case_number++;
  endtask

  task automatic test_latency();
    max_cycles = 6000;
    wait_initial_pass();
    csr(1'b1, 2'd0, 32'h3);
    // slots 2 and 3 and the group cases start at the wrap of both queues
    for (int offset = -1; offset <= 1; offset++)
      for (int slot = 0; slot < 4; slot++) latency_resolve(offset, slot, slot[0]);
    for (int slot = 0; slot < 4; slot++) latency_retire(slot);
    latency_two_pipes();
    latency_full_group();
    csr(1'b1, 2'd0, 32'h1);
    for (int slot = 0; slot < 4; slot++) latency_dispatch(slot);
    csr(1'b1, 2'd0, 32'h3);
    for (int slot = 0; slot < 4; slot++) latency_dispatch(slot);
    csr(1'b1, 2'd0, 32'h0);
    for (int slot = 0; slot < 4; slot++) latency_dispatch(slot);
    csr(1'b1, 2'd0, 32'h1);
    wait_idle();
  endtask

  // With force_wait, a load's row holds its older unresolved store; the row is written at N+offset.
  task automatic latency_resolve(int offset, int slot, bit pipe_first);
    mdp_op store;
    mdp_op load;
    mdp_op other;
    if (slot >= 2) queues_to_wrap();
    wait_idle();
    waits_mark();
    if (pipe_first) begin
      other = filler_store();
      other.resolve_delay = -2;
      core.push(other);
    end
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    load = new_load(pc_for_entry(10 + slot), traffic.fresh_addr(), 8'hff);
    load.slot = slot;
    core.push(load);
    wait_dispatched(load);
    store.resolve_at = load.disp_cycle + 4 - offset;
    if (pipe_first) other.resolve_at = store.resolve_at;
    while (store.resolve_cycle < 0) @(posedge clk);
    wait_until(store.resolve_cycle + 3);
    expect_cycle($sformatf("ready after resolve, row written at N%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset), load.ready_cycle, store.resolve_cycle + 2);
    // The row holds its set bit in D+4 unless the store's column is cleared there, after a resolve in D+3.
    waits_expect($sformatf("with the row written at N%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset),
                 (offset <= 0) ? 1 : 0);
    case_number++;
  endtask

  // A store retired unresolved clears its column like a resolve.
  task automatic latency_retire(int slot);
    mdp_op store;
    mdp_op load;
    if (slot >= 2) queues_to_wrap();
    wait_idle();
    waits_mark();
    store = new_store(traffic.fresh_addr(), 8'hff, -1);
    store.hold_retire = 1'b1;
    core.push(store);
    load = new_load(pc_for_entry(20 + slot), traffic.fresh_addr(), 8'hff);
    load.slot = slot;
    core.push(load);
    wait_dispatched(load);
    wait_until(load.disp_cycle + 3 + slot);
    store.hold_retire = 1'b0;
    wait_retired(store);
    wait_until(store.retire_cycle + 3);
    expect_cycle("ready after the store retired", load.ready_cycle, store.retire_cycle + 2);
    expect_cycle("store retired after the row write", store.retire_cycle, load.disp_cycle + 4 + slot);
    waits_expect("with the store retired after the row write", 1);
    case_number++;
  endtask

  // Two stores resolve on both pipes in one cycle, then one store a cycle later.
  task automatic latency_two_pipes();
    mdp_op stores [3];
    mdp_op load;
    queues_to_wrap();
    waits_mark();
    for (int i = 0; i < 3; i++) begin
      stores[i] = new_store(traffic.fresh_addr(), 8'hff, -2);
      core.push(stores[i]);
    end
    load = new_load(pc_for_entry(30), traffic.fresh_addr(), 8'hff);
    core.push(load);
    wait_dispatched(load);
    stores[0].resolve_at = load.disp_cycle + 6;
    stores[1].resolve_at = load.disp_cycle + 6;
    stores[2].resolve_at = load.disp_cycle + 7;
    while (stores[2].resolve_cycle < 0) @(posedge clk);
    wait_until(stores[2].resolve_cycle + 3);
    expect_cycle("ready after the last of three stores", load.ready_cycle, stores[2].resolve_cycle + 2);
    waits_expect("with a row of three set bits", 1);
    case_number++;
  endtask

  // Four loads in one group, each behind a different store of the same group.
  task automatic latency_full_group();
    mdp_op stores [4];
    mdp_op loads [4];
    queues_to_wrap();
    waits_mark();
    for (int i = 0; i < 4; i++) begin
      stores[i] = new_store(traffic.fresh_addr(), 8'hff, -2);
      core.push(stores[i]);
      loads[i] = new_load(pc_for_entry(40 + i), traffic.fresh_addr(), 8'hff);
      core.push(loads[i]);
    end
    loads[3].group_end = 1'b1;
    wait_dispatched(loads[3]);
    for (int i = 0; i < 4; i++) stores[i].resolve_at = loads[3].disp_cycle + 3 + i;
    while (stores[3].resolve_cycle < 0) @(posedge clk);
    wait_until(stores[3].resolve_cycle + 3);
    for (int i = 0; i < 4; i++)
      expect_cycle($sformatf("slot %0d ready after its last older store", i), loads[i].ready_cycle, stores[i].resolve_cycle + 2);
    // Slot 0 waits on store 0 alone, whose column the resolve in D+3 clears in D+4. Slots 1 to 3 keep store 1.
    waits_expect("with four rows written in one cycle, three of them set", 3);
    case_number++;
  endtask

  // With no older store, a load is ready in D+5 exactly.
  task automatic latency_dispatch(int slot);
    mdp_op load;
    mdp_op store;
    if (slot >= 2) queues_to_wrap();
    wait_idle();
    waits_mark();
    store = filler_store();
    core.push(store);
    load = new_load(pc_for_entry(50 + slot), traffic.fresh_addr(), 8'hff);
    load.slot = slot;
    core.push(load);
    wait_dispatched(store);
    wait_retired(store);
    wait_until(load.disp_cycle + 6);
    expect_cycle("ready in D+5", load.ready_cycle, load.disp_cycle + 5);
    waits_expect("with a zero row", 0);
    case_number++;
  endtask

  task automatic test_reset();
    mdp_op load;
    longint released;
    max_cycles = 9000;
    core.garbage_when_idle = 1'b1;
    wait_ready();
    wait_cycles(20);

    // reset alone with a held register request and a group waiting for the first ready cycle
    apply_reset(4);
    released = reset_high_cycle;
    core.csr_request(1'b1, 2'd1, 32'h00ab_cdef);
    load = new_load(pc_for_entry(60), traffic.fresh_addr(), 8'hff);
    core.push(load);
    while (!(model.judged && model.out.disp_ready)) @(posedge clk);
    wait_dispatched(load);
    expect_cycle("first dispatch after reset", load.disp_cycle, released + 3);
    wait_csr_idle();
    wait_until(load.disp_cycle + 6);
    expect_cycle("ready of the first load after reset", load.ready_cycle, load.disp_cycle + 5);
    csr(1'b0, 2'd1, 32'h0);
    expect_true("held SWEEP write performed after reset", core.csr_last_rdata == 32'h00ab_cdef);
    reset_counters();
    reset_ctrl();

    // mid-traffic resets at different phases
    traffic.alias_percent = 40;
    traffic.eager_percent = 30;
    fork
      begin
        while (!test_done) begin
          traffic.fill(24);
          @(posedge clk);
        end
      end
    join_none
    for (int round = 0; round < 12; round++) begin
      wait_cycles(urand(30, 200));
      if (round % 3 == 1) core.csr_request(1'b1, 2'(round % 2), $urandom);
      if (round % 3 == 1) wait_cycles(urand(0, 3));
      apply_reset((round == 7) ? 9 : 4);
      wait_ready();
    end

    // reset during the initial pass and in the first cycle of the register port
    wait_cycles(30);
    apply_reset(4);
    wait_ready();
    core.csr_request(1'b0, 2'd0, 32'h0);
    wait_cycles(40);
    apply_reset(4);
    wait_ready();
    wait_cycles(200);
    stop_traffic();
  endtask

  // Both counters in mid-count, with a squash in A+1 and four rows written in A, where A is the first edge that
  // samples rst_n low. They read 0 after the reset, also through a read held across it, and count from 0 again.
  task automatic reset_counters();
    mdp_op load;
    mdp_op store;
    mdp_op loads [4];
    longint squash;
    longint first_edge;
    longint released;
    bit [31:0] value;
    wait_idle();
    csr(1'b1, 2'd0, 32'h3);
    write_counter(2'd2, 32'h0000_0500);
    write_counter(2'd3, 32'h0000_0700);
    violation(pc_for_entry(62), load, squash);
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    for (int i = 0; i < 4; i++) begin
      loads[i] = new_load(pc_for_entry(64 + i), traffic.fresh_addr(), 8'hff);
      core.push(loads[i]);
    end
    loads[3].group_end = 1'b1;
    wait_dispatched(loads[3]);
    first_edge = loads[0].disp_cycle + 4;
    expect_cycle("squash one cycle after the rows", squash, first_edge + 1);
    wait_until(first_edge - 2);
    apply_reset(4);
    released = reset_high_cycle;
    expect_cycle("first edge with rst_n low", reset_low_cycle, first_edge);
    expect_cycle("squash before the reset acts", load.squash_cycle, squash);
    read_after_reset = 1'b1;
    read_counter(2'd2, value);
    read_after_reset = 1'b0;
    expect_cycle("read held through the reset captured in T+3", core.csr_done_cycle - 2, released + 3);
    expect_value("SQUASHES after a reset in mid-count", value, 32'h0);
    read_counter(2'd3, value);
    expect_value("WAITS after a reset in mid-count", value, 32'h0);

    // CTRL is back at its reset value, so only the group written under force_wait counts
    csr(1'b1, 2'd0, 32'h3);
    waiting_group(4, store, loads);
    wait_until(loads[0].disp_cycle + 6);
    store.resolve_at = cycle + 1;
    csr(1'b1, 2'd0, 32'h1);
    violation(pc_for_entry(63), load, squash);
    wait_until(squash + 1);
    wait_idle();
    read_counter(2'd2, value);
    expect_value("SQUASHES counting from 0 after the reset", value, 32'h1);
    read_counter(2'd3, value);
    expect_value("WAITS counting from 0 after the reset", value, 32'h4);
    case_number++;
  endtask

  // CTRL written with train_off and force_wait reads back 7. A CTRL read held through a reset is captured in T+3
  // and returns the reset value 1.
  task automatic reset_ctrl();
    longint capture;
    longint released;
    bit [31:0] value;
    wait_idle();
    csr_access(1'b1, 2'd0, 32'h7, value, capture);
    expect_value("CTRL write before the reset", value, 32'h7);
    csr_access(1'b0, 2'd0, 32'h0, value, capture);
    expect_value("CTRL read before the reset", value, 32'h7);
    apply_reset(4);
    released = reset_high_cycle;
    read_after_reset = 1'b1;
    csr_access(1'b0, 2'd0, 32'h0, value, capture);
    read_after_reset = 1'b0;
    expect_cycle("CTRL read held through the reset captured in T+3", capture, released + 3);
    expect_value("first CTRL read after a reset", value, 32'h1);
    case_number++;
  endtask

  task automatic test_flush();
    max_cycles = 20000;
    wait_initial_pass();
    core.squash_flush_percent = 0;
    for (int delay = 0; delay <= 5; delay++) flush_dispatch(delay);
    for (int delay = 0; delay <= 2; delay++) flush_load_pipe(delay);
    for (int slot = 0; slot < 4; slot++) flush_discard_group(slot);
    csr(1'b1, 2'd0, 32'h3);
    for (int index = 0; index < SQ_ENTRIES; index++) flush_keeps_older_store(index, index[0]);
    for (int index = 0; index < SQ_ENTRIES; index++) flush_keeps_older_store(index, !index[0]);
    // Freed ops are not dispatched again here, or the freed stores would take their columns back at once.
    core.refetch = 1'b0;
    for (int round = 0; round < 2 * SQ_ENTRIES; round++) flush_full_sq(round % SQ_ENTRIES);
    for (int delay = 0; delay <= 5; delay++) flush_counted(delay, 1'b0);
    flush_counted(3, 1'b1);
    core.refetch = 1'b1;
    csr(1'b1, 2'd0, 32'h1);
    for (int delay = 0; delay <= 4; delay++) begin
      flush_violation(delay, 1'b0);
      flush_violation(delay, 1'b1);
    end

    // random traffic with flushes, squash responses and groups on the port in flush cycles
    core.squash_flush_percent = 60;
    core.random_flush_percent = 4;
    core.dispatch_on_flush = 1'b1;
    core.random_slots = 1'b1;
    core.random_pipes = 1'b1;
    traffic.alias_percent = 40;
    traffic.eager_percent = 30;
    fork
      begin
        while (!test_done) begin
          traffic.fill(24);
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(3000);
    core.random_flush_percent = 0;
    core.squash_flush_percent = 0;
    stop_traffic();
    expect_true("flushes with a group discarded", core.discarded_groups > 10);
    expect_true("freed positions dispatched again in the next cycle", core.reuse_after_flush > 20);
  endtask

  // Flush a load in cycle D+delay of its dispatch; its position is dispatched again right after.
  task automatic flush_dispatch(int delay);
    mdp_op store;
    mdp_op load;
    mdp_op younger;
    wait_idle();
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    load = new_load(pc_for_entry(70), traffic.fresh_addr(), 8'hff);
    younger = new_load(pc_for_entry(71), traffic.fresh_addr(), 8'hff);
    if (delay == 0) begin
      core.dispatch_hold = 1'b1;
      core.push(load);
      core.push(younger);
      wait_cycles(2);
      core.flush_request = 1'b1;
      core.flush_request_lq = core.lq_tail;
      core.flush_request_sq = core.sq_tail;
      core.dispatch_on_flush = 1'b1;
      core.dispatch_hold = 1'b0;
      wait_cycles(1);
      core.dispatch_on_flush = 1'b0;
      expect_true("group in the flush cycle discarded", load.disp_cycle < 0);
    end else begin
      core.push(load);
      core.push(younger);
      wait_dispatched(load);
      wait_until(load.disp_cycle + delay - 1);
      core.request_flush_at_load(load);
      wait_cycles(1);
      expect_cycle("flush of the dispatch pipeline", load.end_cycle, load.disp_cycle + delay);
    end
    wait_cycles(12);
    store.resolve_at = cycle + 1;
    case_number++;
  endtask

  // A flush frees four live loads while the next group is on the port. The freed loads come back in R+1 and the
  // discarded group in R+2, into the positions that its dead copy would have written in R+4.
  task automatic flush_discard_group(int slot);
    mdp_op store;
    mdp_op live [4];
    mdp_op wrong [4];
    longint flushed;
    wait_idle();
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    for (int i = 0; i < 4; i++) begin
      live[i] = new_load(pc_for_entry(90 + i), traffic.fresh_addr(), 8'hff);
      core.push(live[i]);
    end
    live[3].group_end = 1'b1;
    wait_dispatched(live[3]);
    core.dispatch_hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wrong[i] = new_load(pc_for_entry(94 + i), traffic.fresh_addr(), 8'hff);
      core.push(wrong[i]);
    end
    wrong[3].group_end = 1'b1;
    wait_cycles(1);
    core.request_flush_at_load(live[slot]);
    core.dispatch_on_flush = 1'b1;
    core.dispatch_hold = 1'b0;
    flushed = cycle + 1;
    wait_cycles(1);
    core.dispatch_on_flush = 1'b0;
    wait_dispatched(wrong[3]);
    expect_cycle("discarded group dispatched again", wrong[3].disp_cycle, flushed + 2);
    wait_until(wrong[3].disp_cycle + 6);
    for (int i = 0; i < 4; i++)
      expect_cycle("load of the group dispatched again", wrong[i].ready_cycle, wrong[i].disp_cycle + 5);
    store.resolve_at = cycle + 1;
    case_number++;
  endtask

  // With force_wait, load L waits on store S just before the flush's SQ position. The flush frees the
  // load after L (or the store after it) but not S, so L must still wait until S resolves.
  task automatic flush_keeps_older_store(int index, bit at_store);
    mdp_op store;
    mdp_op kept;
    mdp_op younger;
    mdp_op next_store;
    wait_idle();
    pad_stores_to(index);
    wait_idle();
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    kept = new_load(pc_for_entry(110), traffic.fresh_addr(), 8'hff);
    core.push(kept);
    next_store = new_store(traffic.fresh_addr(), 8'hff, 1);
    younger = new_load(pc_for_entry(111), traffic.fresh_addr(), 8'hff);
    if (at_store) core.push(next_store);
    core.push(younger);
    younger.group_end = 1'b1;
    wait_dispatched(younger);
    if (at_store) core.request_flush_at_store(next_store);
    else core.request_flush_at_load(younger);
    wait_cycles(8);
    expect_cycle($sformatf("load behind SQ %0d kept waiting across the flush", index), kept.ready_cycle, -1);
    store.resolve_at = cycle + 1;
    while (store.resolve_cycle < 0) @(posedge clk);
    wait_until(store.resolve_cycle + 3);
    expect_cycle("load released by its store", kept.ready_cycle, store.resolve_cycle + 2);
    case_number++;
  endtask

  // With force_wait, load L sits behind a full SQ whose head store H at the given index is the only one
  // unresolved. Three flushes keep L and free, in turn, no store (the tail, one lap past H's position), every
  // store but H, and H itself. Only the last one releases L, in exactly F+2. L is then flushed, because its
  // SQ position lies past the SQ tail and the core could not retire it.
  task automatic flush_full_sq(int index);
    mdp_op head;
    mdp_op load;
    mdp_op filler [$];
    longint settled;
    longint flushed;
    wait_idle();
    pad_stores_to(index);
    wait_idle();

    // full SQ behind the load
    head = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(head);
    repeat (SQ_ENTRIES - 1) begin
      mdp_op store = filler_store();
      filler.push_back(store);
      core.push(store);
    end
    load = new_load(pc_for_entry(113), traffic.fresh_addr(), 8'hff);
    load.exec_delay = -1;
    load.hold_retire = 1'b1;
    load.group_end = 1'b1;
    core.push(load);
    wait_dispatched(load);
    expect_true($sformatf("full SQ with its head at %0d", index),
                core.sq_head % SQ_ENTRIES == index && core.sq_count() == SQ_ENTRIES);
    foreach (filler[i]) while (filler[i].resolve_cycle < 0) @(posedge clk);
    settled = cycle + 3;
    if (settled < load.disp_cycle + 6) settled = load.disp_cycle + 6;
    wait_until(settled);
    expect_cycle($sformatf("load behind a full SQ with its head at %0d waits", index), load.ready_cycle, -1);

    // flush at the tail
    flush_stores_from(core.sq_tail, flushed);
    wait_until(flushed + 6);
    expect_cycle($sformatf("load kept waiting by a flush at the tail of a full SQ, head %0d", index), load.ready_cycle, -1);

    // flush after the head store
    flush_stores_from(sq_lin_wrap(head.sq + 1), flushed);
    wait_until(flushed + 6);
    expect_cycle($sformatf("load kept waiting by a flush at SQ %0d", sq_lin_wrap(head.sq + 1)), load.ready_cycle, -1);

    // flush at the head store
    flush_stores_from(head.sq, flushed);
    wait_until(flushed + 3);
    expect_cycle($sformatf("load released by the flush of its store at SQ %0d", head.sq), load.ready_cycle, flushed + 2);

    // the load itself
    core.flush_request = 1'b1;
    core.flush_request_lq = load.lq;
    core.flush_request_sq = core.sq_tail;
    wait_cycles(1);
    case_number++;
  endtask

  // With force_wait, a load behind an unresolved store is flushed in D+delay, from the load or from the store. A
  // flush in D, D+1 or D+2 leaves no row write to count, one from D+3 on leaves the count, and a flush in D+3 that
  // frees the store as well clears its column in D+4, so the row is written without a set bit.
  task automatic flush_counted(int delay, bit at_store);
    mdp_op store;
    mdp_op load;
    bit counted = (delay >= 3) && !at_store;
    wait_idle();
    waits_mark();
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    load = new_load(pc_for_entry(120), traffic.fresh_addr(), 8'hff);
    if (delay == 0) begin
      // the discarded load is held back until WAITS has been read
      store.group_end = 1'b1;
      core.push(store);
      wait_dispatched(store);
      core.dispatch_hold = 1'b1;
      core.push(load);
      core.flush_request = 1'b1;
      core.flush_request_lq = core.lq_tail;
      core.flush_request_sq = core.sq_tail;
      core.dispatch_on_flush = 1'b1;
      core.dispatch_hold = 1'b0;
      wait_cycles(1);
      core.dispatch_on_flush = 1'b0;
      core.dispatch_hold = 1'b1;
      expect_true("group in the flush cycle discarded", load.disp_cycle < 0);
      wait_cycles(8);
    end else begin
      core.push(store);
      load.group_end = 1'b1;
      core.push(load);
      wait_dispatched(load);
      wait_until(load.disp_cycle + delay - 1);
      if (at_store) core.request_flush_at_store(store);
      else core.request_flush_at_load(load);
      wait_cycles(1);
      expect_cycle("flush of the waiting load", load.end_cycle, load.disp_cycle + delay);
      wait_until(load.disp_cycle + 8);
    end
    waits_expect($sformatf("after a flush %sin D+%0d", at_store ? "from the store " : "", delay), counted ? 1 : 0);
    core.dispatch_hold = 1'b0;
    if (!at_store) store.resolve_at = cycle + 1;
    case_number++;
  endtask

  // A flush from the LQ tail, which frees only stores.
  task automatic flush_stores_from(int sq, output longint flushed);
    core.flush_request = 1'b1;
    core.flush_request_lq = core.lq_tail;
    core.flush_request_sq = sq;
    flushed = cycle + 1;
    wait_cycles(1);
  endtask

  // The load executes in cycle X and is flushed in X+delay; a store of the same address must then find nothing.
  task automatic flush_load_pipe(int delay);
    mdp_op store;
    mdp_op load;
    bit [36:0] addr = traffic.fresh_addr();
    longint executed;
    longint squashes;
    wait_idle();
    store = new_store(addr, 8'hff, -2);
    core.push(store);
    load = new_load(pc_for_entry(80), addr, 8'hff);
    load.exec_delay = -1;
    core.push(load);
    wait_dispatched(load);
    executed = cycle + 2;
    load.exec_at = executed;
    wait_until(executed + delay - 1);
    core.request_flush_at_load(load);
    wait_cycles(1);
    squashes = rules.squashes;
    store.resolve_at = cycle + 3;
    wait_until(cycle + 10);
    expect_true("no squash for a load dropped from the load pipe", rules.squashes == squashes);
    case_number++;
  endtask

  // Store resolves in N with a younger executed load; the load is flushed in N+delay.
  task automatic flush_violation(int delay, bit at_store);
    mdp_op store;
    mdp_op load;
    bit [36:0] addr = traffic.fresh_addr();
    bit [31:0] pc = pc_for_entry(100 + case_number);
    longint resolved;
    wait_idle();
    core.refetch = 1'b1;
    store = new_store(addr, 8'h0f, -2);
    core.push(store);
    repeat (2) core.push(filler_store());
    load = new_load(pc, addr, 8'h01);
    load.exec_delay = -1;
    core.push(load);
    wait_dispatched(load);
    load.exec_at = cycle + 2;
    resolved = cycle + 3;
    store.resolve_at = resolved;
    wait_until(resolved + delay - 1);
    if (at_store) core.request_flush_at_store(store);
    else core.request_flush_at_load(load);
    wait_until(resolved + 8);
    expect_cycle("store resolve", store.resolve_cycle, resolved);
    if (delay >= 3) expect_cycle("squash before or in its flush cycle", load.squash_cycle, resolved + 3);
    else expect_cycle("no squash for a flushed load", load.squash_cycle, -1);
    wait_idle();

    // training follows the squash on the port: seen through a later load of the same PC
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    repeat (2) core.push(filler_store());
    load = new_load(pc, traffic.fresh_addr(), 8'hff);
    core.push(load);
    wait_dispatched(load);
    wait_until(load.disp_cycle + 8);
    if (delay >= 3) expect_cycle("trained after a squash that reached the port", load.ready_cycle, -1);
    else expect_cycle("untrained after a squash dropped by the flush", load.ready_cycle, load.disp_cycle + 5);
    store.resolve_at = cycle + 1;
    case_number++;
  endtask

  task automatic test_csr();
    bit [31:0] values [$];
    bit [31:0] value;
    longint stopped;
    max_cycles = 12000;
    wait_ready();
    for (int addr = 0; addr < 4; addr++) begin
      csr(1'b0, 2'(addr), 32'h0);
      if (addr == 0) expect_value("CTRL after reset", core.csr_seen_rdata, 32'h1);
      if (addr >= 2) expect_value($sformatf("address %0d after reset", addr), core.csr_seen_rdata, 32'h0);
    end
    wait_initial_pass();

    // every address written and read back, upper bits of CTRL and SWEEP ignored, all 32 bits of the counters kept
    write_counter(2'd2, 32'hffff_ffff);
    write_counter(2'd3, 32'h1234_5678);
    for (int addr = 0; addr < 4; addr++) csr(1'b0, 2'(addr), 32'h0);
    read_counter(2'd2, value);
    expect_value("SQUASHES written with all ones", value, 32'hffff_ffff);
    read_counter(2'd3, value);
    expect_value("WAITS written", value, 32'h1234_5678);
    csr(1'b1, 2'd1, 32'hff00_0040);
    csr(1'b0, 2'd1, 32'h0);
    csr(1'b1, 2'd0, 32'hffff_fffc);
    expect_value("CTRL written with upper bits set", core.csr_seen_rdata, 32'h4);
    csr(1'b0, 2'd0, 32'h0);
    expect_value("CTRL read after a write with upper bits set", core.csr_seen_rdata, 32'h4);

    // counters: the cycles that a read and a write take, saturation
    for (int offset = -1; offset <= 0; offset++) counter_squash_read(offset);
    for (int offset = 0; offset <= 2; offset++) counter_squash_write(offset);
    csr(1'b1, 2'd0, 32'h3);
    for (int offset = 0; offset <= 1; offset++) counter_wait_read(offset);
    for (int offset = -1; offset <= 1; offset++) counter_wait_write(offset);
    counter_saturation();
    csr(1'b1, 2'd0, 32'h1);

    // a CTRL write applies to loads dispatched from the cycle after its capture
    csr_mode_edge(2'b10, 2'b11);
    csr_mode_edge(2'b11, 2'b01);
    csr_mode_edge(2'b01, 2'b00);
    csr_mode_edge(2'b00, 2'b01);
    csr_training_off();
    csr_train_off();
    for (int offset = 0; offset <= 2; offset++) begin
      csr_train_off_edge(1'b1, offset);
      csr_train_off_edge(1'b0, offset);
    end
    csr_train_off_read();
    csr_request_held_through();

    // back-to-back requests and writes under traffic
    stopped = model.trainings_stopped;
    traffic.alias_percent = 40;
    traffic.eager_percent = 20;
    core.squash_flush_percent = 30;
    fork
      begin
        while (!test_done) begin
          traffic.fill(24);
          @(posedge clk);
        end
      end
    join_none
    for (int round = 0; round < 60; round++) begin
      int burst = urand(1, 4);
      for (int i = 0; i < burst; i++) begin
        int pick = urand(0, 9);
        if (pick < 3) core.csr_request(1'b1, 2'd0, {$urandom} & 32'hffff_fff7 | 32'(urand(0, 3)));
        else if (pick < 5) core.csr_request(1'b1, 2'd1, (urand(0, 3) == 0) ? 32'h0 : 32'(urand(1, 60)) | ($urandom & 32'hff00_0000));
        else if (pick < 6) core.csr_request(1'b1, 2'(urand(2, 3)), near_all_ones($urandom));
        else core.csr_request(1'b0, 2'(urand(0, 3)), $urandom);
      end
      wait_csr_idle();
      wait_cycles(urand(0, 80));
    end
    csr(1'b1, 2'd0, 32'h1);
    csr(1'b1, 2'd1, 32'd1000000);
    core.squash_flush_percent = 0;
    stop_traffic();
    for (int addr = 0; addr < 4; addr++)
      expect_true($sformatf("address %0d read", addr), model.csr_reads[addr] > 0);
    expect_true("CTRL written", model.csr_writes[0] > 10);
    expect_true("SWEEP written", model.csr_writes[1] > 5);
    expect_true("sweep passes under traffic", model.sweep_passes > 3);
    expect_true("squashes stopped by train_off under traffic", model.trainings_stopped > stopped);
  endtask

  // One value in sixteen is moved to the last sixteen below all ones, where the traffic makes a counter stop.
  function automatic bit [31:0] near_all_ones(bit [31:0] value);
    if (value[31:28] == 4'hf) return {28'hfff_ffff, value[3:0]};
    return value;
  endfunction

  // A squash on the port in cycle S counts for a read captured in S, not for one captured in S-1.
  task automatic counter_squash_read(int offset);
    mdp_op load;
    longint squash;
    bit [31:0] base = 32'h0000_1000 + 32'(case_number);
    bit [31:0] value;
    wait_idle();
    write_counter(2'd2, base);
    violation(pc_for_entry(440 + case_number % 32), load, squash);
    csr_at(squash + offset, 1'b0, 2'd2, 32'h0, value);
    expect_cycle("squash", load.squash_cycle, squash);
    expect_value($sformatf("SQUASHES read captured in S%s", (offset < 0) ? "-1" : ""), value, base + ((offset >= 0) ? 1 : 0));
    read_counter(2'd2, value);
    expect_value("SQUASHES read after the squash", value, base + 1);
    case_number++;
  endtask

  // A SQUASHES write captured in C loses a squash in C (counted, then overwritten) and in C+1, and counts one in C+2.
  task automatic counter_squash_write(int offset);
    mdp_op load;
    longint squash;
    bit [31:0] written = 32'h0000_2000 + 32'(case_number);
    bit [31:0] value;
    wait_idle();
    violation(pc_for_entry(440 + case_number % 32), load, squash);
    csr_at(squash - offset, 1'b1, 2'd2, written, value);
    expect_cycle("squash", load.squash_cycle, squash);
    expect_value("SQUASHES write", value, written);
    read_after_lost_events = (offset == 1);
    read_counter(2'd2, value);
    read_after_lost_events = 1'b0;
    expect_value($sformatf("SQUASHES written in C with the squash in C+%0d", offset), value, written + ((offset == 2) ? 1 : 0));
    case_number++;
  endtask

  // With force_wait, a row written in D+4 counts for a read captured in D+5, not for one captured in D+4.
  task automatic counter_wait_read(int offset);
    mdp_op store;
    mdp_op loads [4];
    bit [31:0] base = 32'h0000_3000 + 32'(case_number);
    bit [31:0] value;
    wait_idle();
    write_counter(2'd3, base);
    waiting_group(1, store, loads);
    csr_at(loads[0].disp_cycle + 4 + offset, 1'b0, 2'd3, 32'h0, value);
    expect_value($sformatf("WAITS read captured in D+%0d", 4 + offset), value, base + 32'(offset));
    read_counter(2'd3, value);
    expect_value("WAITS read after the row write", value, base + 1);
    store.resolve_at = cycle + 1;
    case_number++;
  endtask

  // Four rows written in one cycle W, against a WAITS write captured in W-offset: rows written in the capture cycle
  // or the one before are lost, rows written in the cycle after count on top of the written value.
  task automatic counter_wait_write(int offset);
    mdp_op store;
    mdp_op loads [4];
    bit [31:0] written = 32'h0000_4000 + 32'(case_number);
    bit [31:0] value;
    waiting_group(4, store, loads);
    csr_at(loads[0].disp_cycle + 4 - offset, 1'b1, 2'd3, written, value);
    expect_value("WAITS write", value, written);
    read_after_lost_events = (offset == 0);
    read_counter(2'd3, value);
    read_after_lost_events = 1'b0;
    expect_value($sformatf("WAITS written in C with four rows written in C%s", (offset > 0) ? "+1" : (offset < 0) ? "-1" : ""),
                 value, written + ((offset > 0) ? 4 : 0));
    store.resolve_at = cycle + 1;
    case_number++;
  endtask

  // Both counters stop at all ones and count again after a write.
  task automatic counter_saturation();
    mdp_op store;
    mdp_op loads [4];
    mdp_op load;
    longint squash;
    bit [31:0] value;
    bit [31:0] squash_steps [4] = '{32'hffff_fffe, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
    bit [31:0] wait_starts [5] = '{32'hffff_fffd, 32'hffff_fffa, 32'hffff_fffe, 32'hffff_ffff, 32'h7fff_fffe};
    bit [31:0] wait_ends [5] = '{32'hffff_ffff, 32'hffff_fffe, 32'hffff_ffff, 32'hffff_ffff, 32'h8000_0002};
    wait_idle();
    write_counter(2'd2, 32'hffff_fffd);
    for (int i = 0; i < 4; i++) begin
      if (i == 3) write_counter(2'd2, 32'hffff_ffff);
      violation(pc_for_entry(480 + i), load, squash);
      wait_until(squash + 1);
      read_counter(2'd2, value);
      expect_value($sformatf("SQUASHES after squash %0d from ffff_fffd", i + 1), value, squash_steps[i]);
      wait_idle();
    end
    write_counter(2'd2, 32'h00ff_ffff);
    violation(pc_for_entry(484), load, squash);
    wait_until(squash + 1);
    read_counter(2'd2, value);
    expect_value("SQUASHES counting again after a write", value, 32'h0100_0000);

    // four rows in one cycle on ffff_fffd give all ones
    for (int i = 0; i < 5; i++) begin
      if (i != 2) write_counter(2'd3, wait_starts[i]);
      waiting_group(4, store, loads);
      wait_until(loads[0].disp_cycle + 6);
      read_counter(2'd3, value);
      expect_value($sformatf("WAITS from %h after four rows in one cycle", wait_starts[i]), value, wait_ends[i]);
      store.resolve_at = cycle + 1;
    end
    case_number++;
  endtask

  // A load in the capture cycle sees the old mode and a load one cycle later the new one.
  task automatic csr_mode_edge(bit [1:0] old_mode, bit [1:0] new_mode);
    mdp_op store;
    mdp_op early_load;
    mdp_op late_load;
    longint capture;
    wait_idle();
    counters_mark();
    csr(1'b1, 2'd0, {30'b0, old_mode});
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    wait_dispatched(store);
    early_load = new_load(pc_for_entry(200 + case_number), traffic.fresh_addr(), 8'hff);
    early_load.group_end = 1'b1;
    late_load = new_load(pc_for_entry(300 + case_number), traffic.fresh_addr(), 8'hff);
    core.push(early_load);
    core.csr_request(1'b1, 2'd0, {30'b0, new_mode});
    capture = cycle + 1;
    wait_cycles(1);
    core.push(late_load);
    wait_dispatched(late_load);
    expect_cycle("load in the capture cycle", early_load.disp_cycle, capture);
    expect_cycle("load after the capture cycle", late_load.disp_cycle, capture + 1);
    wait_until(late_load.disp_cycle + 8);
    expect_cycle("old mode", early_load.ready_cycle, old_mode[1] ? -1 : early_load.disp_cycle + 5);
    expect_cycle("new mode", late_load.ready_cycle, new_mode[1] ? -1 : late_load.disp_cycle + 5);
    store.resolve_at = cycle + 1;
    wait_csr_idle();
    // untrained PCs: only a row written under force_wait has a set bit
    counters_expect($sformatf("after loads in modes %b and %b", old_mode, new_mode), 0, int'(old_mode[1]) + int'(new_mode[1]));
    case_number++;
  endtask

  // A core that keeps csr_req up in the cycle after csr_ack breaks its rule; the block must ignore that cycle
  // and take the request still held in the next one as a new request, acknowledged two cycles later.
  task automatic csr_request_held_through();
    longint ack_cycle;
    wait_idle();
    core.csr_no_gap = 1'b1;
    rules.csr_gap_allowed = 1'b1;
    core.csr_request(1'b1, 2'd1, 32'd1000);
    core.csr_request(1'b0, 2'd1, 32'h0);
    while (!(core.csr_phase == 2)) @(posedge clk);
    ack_cycle = cycle;
    wait_csr_idle();
    expect_cycle("second request acknowledged after the ignored cycle", core.csr_done_cycle, ack_cycle + 4);
    expect_true("second request read the first one's value", core.csr_last_rdata == 32'd1000);
    core.csr_no_gap = 1'b0;
    rules.csr_gap_allowed = 1'b0;
    csr(1'b1, 2'd1, 32'd1000000);
    case_number++;
  endtask

  // With enable low nothing trains, and a trained PC is not predicted.
  task automatic csr_training_off();
    mdp_op store;
    mdp_op load;
    bit [36:0] addr;
    bit [31:0] pc = pc_for_entry(400);
    wait_idle();
    counters_mark();
    csr(1'b1, 2'd0, 32'h0);
    addr = traffic.fresh_addr();
    store_then_load(3, 1'b0, addr, 8'hff, addr, 8'hff, pc, store, load);
    load.exec_delay = -1;
    load.exec_at = cycle + 2;
    store.resolve_at = cycle + 3;
    wait_until(cycle + 10);
    expect_true("violation with enable low still squashes", load.squash_cycle >= 0);
    wait_idle();
    csr(1'b1, 2'd0, 32'h1);
    store_then_load(3, 1'b0, traffic.fresh_addr(), 8'hff, traffic.fresh_addr(), 8'hff, pc, store, load);
    wait_until(load.disp_cycle + 8);
    expect_cycle("no training with enable low", load.ready_cycle, load.disp_cycle + 5);
    store.resolve_at = cycle + 1;
    wait_idle();
    counters_expect("after a squash with CTRL 0 and a load of an untrained PC", 1, 0);

    // train with enable high, then predictions off
    addr = traffic.fresh_addr();
    store_then_load(3, 1'b0, addr, 8'hff, addr, 8'hff, pc, store, load);
    load.exec_delay = -1;
    load.exec_at = cycle + 2;
    store.resolve_at = cycle + 3;
    wait_idle();
    csr(1'b1, 2'd0, 32'h0);
    store_then_load(3, 1'b0, traffic.fresh_addr(), 8'hff, traffic.fresh_addr(), 8'hff, pc, store, load);
    wait_until(load.disp_cycle + 8);
    expect_cycle("no prediction with enable low", load.ready_cycle, load.disp_cycle + 5);
    store.resolve_at = cycle + 1;
    wait_idle();
    counters_expect("after a load of a trained PC with CTRL 0", 2, 0);
    csr(1'b1, 2'd0, 32'h1);
    store_then_load(3, 1'b0, traffic.fresh_addr(), 8'hff, traffic.fresh_addr(), 8'hff, pc, store, load);
    wait_until(load.disp_cycle + 8);
    expect_cycle("prediction back with enable high", load.ready_cycle, -1);
    store.resolve_at = cycle + 1;
    wait_idle();
    counters_expect("after a predicted wait", 2, 1);
    case_number++;
  endtask

  // A squash at distance 3 on a PC trained at distance 2 trains no copy while train_off is set, and trains every copy
  // again once it is cleared. The sweep is stopped so that no pass clears the entry between the cases.
  task automatic csr_train_off();
    mdp_op load;
    longint squash;
    bit [31:0] squash_count;
    bit [31:0] pc = pc_for_entry(520);
    wait_idle();
    csr(1'b1, 2'd1, 32'h0);
    while (model.sweep_active) @(posedge clk);
    csr(1'b1, 2'd0, 32'h1);
    violation(pc, load, squash);
    wait_until(squash + 1);
    expect_cycle("squash at distance 2", load.squash_cycle, squash);
    for (int slot = 0; slot < 4; slot++) probe_distances(pc, slot, 1'b0, "entry trained at distance 2");

    // the squash and the probes' rows count while train_off is set
    csr(1'b1, 2'd0, 32'h5);
    read_counter(2'd2, squash_count);
    violation(pc, load, squash, 3);
    wait_until(squash + 1);
    expect_cycle("squash at distance 3 with train_off set", load.squash_cycle, squash);
    wait_idle();
    counters_mark();
    expect_value("SQUASHES after a squash with train_off set", marked_squashes, squash_count + 32'd1);
    for (int slot = 0; slot < 4; slot++)
      probe_distances(pc, slot, 1'b0, "entry kept by a squash at distance 3 with train_off set");
    counters_expect("after four predicted waits with train_off set", 0, 4);

    csr(1'b1, 2'd0, 32'h1);
    violation(pc, load, squash, 3);
    wait_until(squash + 1);
    expect_cycle("squash at distance 3 with train_off clear", load.squash_cycle, squash);
    for (int slot = 0; slot < 4; slot++)
      probe_distances(pc, slot, 1'b1, "entry trained at distance 3 after train_off is cleared");
    case_number++;
  endtask

  // A load of pc on the given slot behind held stores at distances 3 and 2, resolved in X and X+4 nearest first.
  // It reads ready in X+2 when its entry records distance 2 alone and in X+6 when it records distance 3 as well.
  task automatic probe_distances(bit [31:0] pc, int slot, bit both, string what);
    mdp_op far;
    mdp_op near;
    mdp_op load;
    longint first;
    wait_idle();
    far = new_store(traffic.fresh_addr(), 8'hff, -2);
    near = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(far);
    core.push(near);
    core.push(filler_store());
    load = new_load(pc, traffic.fresh_addr(), 8'hff);
    load.slot = slot;
    load.group_end = 1'b1;
    core.push(load);
    wait_dispatched(load);
    first = load.disp_cycle + 6;
    near.resolve_at = first;
    far.resolve_at = first + 4;
    wait_until(first + 8);
    expect_cycle($sformatf("%s, slot %0d", what, slot), load.ready_cycle, both ? first + 6 : first + 2);
  endtask

  // A CTRL write captured in C turns train_off on or off, and the squash of a fresh PC is on the port in C+offset.
  // A squash in C+1 or earlier trains under the old value, one in C+2 under the new.
  task automatic csr_train_off_edge(bit turn_on, int offset);
    mdp_op load;
    longint squash;
    bit [31:0] value;
    bit [31:0] pc = pc_for_entry(530 + 2 * offset + int'(turn_on));
    bit trained = (offset >= 2) != turn_on;
    string change = "off";
    if (turn_on) change = "on";
    wait_idle();
    csr(1'b1, 2'd0, turn_on ? 32'h1 : 32'h5);
    violation(pc, load, squash);
    csr_at(squash - longint'(offset), 1'b1, 2'd0, turn_on ? 32'h5 : 32'h1, value);
    expect_cycle("squash", load.squash_cycle, squash);
    wait_idle();
    // the two meeting faults show the probe after C+1 or C+2 the other outcome
    if (turn_on && ((inject == "train_off_meeting" && offset == 1) || (inject == "train_off_meeting_late" && offset == 2)))
      fault_pc = pc;
    probe_pc(pc, trained, $sformatf("squash in C+%0d of a CTRL write that turns train_off %s", offset, change));
    fault_pc = '1;
  endtask

  // Bit 2 of CTRL after writes of 1 and of 0, with the other two bits in several states
  task automatic csr_train_off_read();
    bit [31:0] written [7] = '{32'h5, 32'h1, 32'h7, 32'h3, 32'h4, 32'h0, 32'h1};
    bit [31:0] value;
    longint capture;
    wait_idle();
    foreach (written[i]) begin
      csr_access(1'b1, 2'd0, written[i], value, capture);
      expect_value($sformatf("CTRL write of %h", written[i]), value, written[i]);
      csr_access(1'b0, 2'd0, 32'h0, value, capture);
      expect_value($sformatf("CTRL read after a write of %h", written[i]), value, written[i]);
    end
    case_number++;
  endtask

  // Train one PC: violation at distance 2.
  task automatic train_pc(bit [31:0] pc, output longint write_cycle);
    mdp_op store;
    mdp_op load;
    bit [36:0] addr = traffic.fresh_addr();
    store_then_load(2, 1'b0, addr, 8'hff, addr, 8'hff, pc, store, load);
    load.exec_delay = -1;
    load.exec_at = cycle + 2;
    store.resolve_at = cycle + 3;
    while (store.resolve_cycle < 0) @(posedge clk);
    write_cycle = store.resolve_cycle + 4;
    wait_until(store.resolve_cycle + 5);
    expect_true("training squash", load.squash_cycle == store.resolve_cycle + 3);
  endtask

  // Does a load of pc wait for its store at distance 2?
  task automatic probe_pc(bit [31:0] pc, bit expect_wait, string what);
    mdp_op store;
    mdp_op load;
    store_then_load(2, 1'b0, traffic.fresh_addr(), 8'hff, traffic.fresh_addr(), 8'hff, pc, store, load, case_number % 4);
    wait_until(load.disp_cycle + 8);
    expect_cycle(what, load.ready_cycle, expect_wait ? -1 : load.disp_cycle + 5);
    case_number++;
    store.resolve_at = cycle + 1;
    wait_idle();
  endtask

  task automatic test_train_sweep();
    longint written;
    bit [31:0] early_pc = pc_for_entry(0);
    bit [31:0] late_pc = pc_for_entry(254);
    max_cycles = 16000;
    wait_ready();

    // initial pass: trained entries read as zero until it ends; word 0 keeps its bit, word 127 loses it
    train_pc(early_pc, written);
    train_pc(late_pc, written);
    expect_true("training during the initial pass", model.sweep_initial);
    probe_pc(early_pc, 1'b0, "prediction forced to zero during the initial pass");
    initial_pass_end(early_pc, first_release + 3 + (SWEEP_WORDS - 1) + 2);
    wait_initial_pass();
    probe_pc(early_pc, 1'b1, "bit trained after its word was swept survives the initial pass");
    probe_pc(late_pc, 1'b0, "bit trained before its word was swept is lost");

    // sweep stopped, the bit persists; one pass removes it
    csr(1'b1, 2'd1, 32'h0);
    train_pc(late_pc, written);
    wait_cycles(300);
    probe_pc(late_pc, 1'b1, "trained bit persists with the sweep stopped");
    csr(1'b1, 2'd1, 32'h1);
    while (!model.sweep_active) @(posedge clk);
    csr(1'b1, 2'd1, 32'h0);
    train_on_word(SWEEP_WORDS - 1, pc_for_entry(2));
    while (model.sweep_active) @(posedge clk);
    probe_pc(late_pc, 1'b0, "trained bit removed by a pass whose last step waited for a training write");
    probe_pc(early_pc, 1'b0, "every word swept by the pass");
    sweep_untrained_squash();

    // same-word read and write: the load reading in the training edge sees the old word
    same_word_read(pc_for_entry(500));
    same_word_read(pc_for_entry(501));

    // training against a running sweep, including the word being swept
    csr(1'b1, 2'd1, 32'd6);
    for (int i = 0; i < 24; i++) train_at_sweep(i);
    sweep_read_case();
    sweep_read_case();
    csr(1'b1, 2'd1, 32'd0);
    wait_cycles(140);
    expect_true("training write met a sweep step", model.train_sweep_collisions > 10);
    expect_true("training on the word being swept", model.train_sweep_same_word > 0);
    expect_true("trained bits lost to the sweep", model.trained_bits_swept > 0);
    expect_true("load read the word being swept", model.read_sweep_same_word > 0);
    expect_true("load read the word being trained", model.read_train_same_word > 0);
    expect_true("squash stopped by train_off during a pass", model.trainings_stopped_in_pass > 0);

    // traffic with a short interval
    csr(1'b1, 2'd1, 32'd20);
    traffic.alias_percent = 50;
    traffic.eager_percent = 30;
    traffic.pc_count = 16;
    fork
      begin
        while (!test_done) begin
          traffic.fill(24);
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(2500);
    stop_traffic();
  endtask

  // With train_off set, a squash during a pass writes nothing and holds no sweep step. A word trained before the pass
  // is cleared at the edge that the pass gives without the squash, and the squashed PC, whose word the pass has
  // already cleared, stays untrained. The pass is the only one, started by a SWEEP write of 1 and then 0.
  task automatic sweep_untrained_squash();
    mdp_op readers [2];
    mdp_op waited [2];
    mdp_op load;
    longint squash;
    longint written;
    longint read_edge;
    int word = 120;
    bit [31:0] kept_pc = pc_for_entry(word * 2 + 1);
    bit [31:0] squashed_pc = pc_for_entry(40);
    wait_idle();
    train_pc(kept_pc, written);
    csr(1'b1, 2'd0, 32'h5);
    csr(1'b1, 2'd1, 32'h1);
    while (!model.sweep_active) @(posedge clk);
    csr(1'b1, 2'd1, 32'h0);
    while (model.sweep_word <= 20) @(posedge clk);
    violation(squashed_pc, load, squash);
    core.dispatch_hold = 1'b1;
    for (int i = 0; i < 2; i++) begin
      waited[i] = new_store(traffic.fresh_addr(), 8'hff, -2);
      core.push(waited[i]);
      core.push(filler_store());
      readers[i] = new_load(kept_pc, traffic.fresh_addr(), 8'hff);
      readers[i].group_end = 1'b1;
      core.push(readers[i]);
    end
    read_edge = cycle + longint'(word) - longint'(model.sweep_word);
    expect_true("squash ahead of the trained word's sweep edge", squash + 4 < read_edge);
    wait_until(read_edge - 2);
    core.dispatch_hold = 1'b0;
    wait_dispatched(readers[1]);
    wait_until(readers[1].disp_cycle + 8);
    expect_cycle("squash with train_off set during the pass", load.squash_cycle, squash);
    expect_cycle("reader in the sweep edge sees the old word", readers[0].ready_cycle, -1);
    expect_cycle("reader after the sweep edge sees the word cleared, the pass not held by the squash",
                 readers[1].ready_cycle, readers[1].disp_cycle + 5);
    for (int i = 0; i < 2; i++) waited[i].resolve_at = cycle + 1;
    case_number++;
    wait_idle();
    csr(1'b1, 2'd0, 32'h1);
    probe_pc(squashed_pc, 1'b0, "no training from a squash with train_off set during a pass");
  endtask

  // Store resolves in N, so the training write is at edge N+4; loads dispatched in N+3 and N+4 read in N+4 and N+5.
  task automatic same_word_read(bit [31:0] pc);
    mdp_op store;
    mdp_op load;
    mdp_op readers [2];
    mdp_op waited [2];
    longint resolved;
    wait_idle();
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    core.push(filler_store());
    load = new_load(pc, store.addr, 8'hff);
    load.exec_delay = -1;
    load.group_end = 1'b1;
    core.push(load);
    wait_dispatched(load);
    load.exec_at = cycle + 2;
    resolved = cycle + 3;
    store.resolve_at = resolved;
    core.dispatch_hold = 1'b1;
    for (int i = 0; i < 2; i++) begin
      waited[i] = new_store(traffic.fresh_addr(), 8'hff, -2);
      core.push(waited[i]);
      core.push(filler_store());
      readers[i] = new_load(pc, traffic.fresh_addr(), 8'hff);
      readers[i].group_end = 1'b1;
      core.push(readers[i]);
    end
    wait_until(resolved + 2);
    core.dispatch_hold = 1'b0;
    wait_dispatched(readers[1]);
    expect_cycle("reader in the training edge", readers[0].disp_cycle + 1, resolved + 4);
    expect_cycle("reader after the training edge", readers[1].disp_cycle + 1, resolved + 5);
    wait_until(readers[1].disp_cycle + 8);
    expect_cycle("reader in the training edge sees the old word", readers[0].ready_cycle, readers[0].disp_cycle + 5);
    expect_cycle("reader after the training edge sees the new word", readers[1].ready_cycle, -1);
    for (int i = 0; i < 2; i++) waited[i].resolve_at = cycle + 1;
    case_number++;
  endtask

  // A trained load that reads its word in the edge where the sweep clears it still sees the bit.
  task automatic sweep_read_case();
    mdp_op readers [2];
    mdp_op waited [2];
    longint written;
    longint read_edge;
    int word;
    wait_idle();
    while (!model.sweep_active || model.sweep_word > 60) @(posedge clk);
    word = model.sweep_word + 60;
    train_pc(pc_for_entry(word * 2 + 1), written);
    wait_idle();
    core.dispatch_hold = 1'b1;
    for (int i = 0; i < 2; i++) begin
      waited[i] = new_store(traffic.fresh_addr(), 8'hff, -2);
      core.push(waited[i]);
      core.push(filler_store());
      readers[i] = new_load(pc_for_entry(word * 2 + 1), traffic.fresh_addr(), 8'hff);
      readers[i].group_end = 1'b1;
      core.push(readers[i]);
    end
    // the word is written in edge cycle + (word - sweep_word); the first reader reads in that edge
    read_edge = cycle + longint'(word - model.sweep_word);
    expect_true("sweep not yet past the trained word", read_edge > cycle + 2);
    wait_until(read_edge - 2);
    core.dispatch_hold = 1'b0;
    wait_dispatched(readers[1]);
    wait_until(readers[1].disp_cycle + 8);
    expect_cycle("reader in the sweep edge sees the old word", readers[0].ready_cycle, -1);
    expect_cycle("reader after the sweep edge sees the cleared word", readers[1].ready_cycle, readers[1].disp_cycle + 5);
    for (int i = 0; i < 2; i++) waited[i].resolve_at = cycle + 1;
    case_number++;
  endtask

  // The initial pass writes word 0 at edge T+3 and each training write delays it by one. Loads reading up to its
  // last write edge see zero, later ones the table.
  task automatic initial_pass_end(bit [31:0] pc, longint last_write);
    mdp_op readers [4];
    mdp_op waited [4];
    wait_idle();
    core.dispatch_hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      waited[i] = new_store(traffic.fresh_addr(), 8'hff, -2);
      core.push(waited[i]);
      core.push(filler_store());
      readers[i] = new_load(pc, traffic.fresh_addr(), 8'hff);
      readers[i].group_end = 1'b1;
      core.push(readers[i]);
    end
    expect_true("boundary probe starts in time", cycle < last_write - 4);
    wait_until(last_write - 3);
    core.dispatch_hold = 1'b0;
    wait_dispatched(readers[3]);
    wait_until(readers[3].disp_cycle + 8);
    for (int i = 0; i < 4; i++) begin
      expect_cycle($sformatf("dispatch of boundary reader %0d", i), readers[i].disp_cycle, last_write - 2 + i);
      if (i < 2) expect_cycle($sformatf("reader in cycle %0d of the initial pass sees zero", readers[i].disp_cycle + 1),
                              readers[i].ready_cycle, readers[i].disp_cycle + 5);
      else expect_cycle($sformatf("reader in cycle %0d after the initial pass sees the table", readers[i].disp_cycle + 1),
                        readers[i].ready_cycle, -1);
    end
    for (int i = 0; i < 4; i++) waited[i].resolve_at = cycle + 1;
    case_number++;
  endtask

  // A training write at the edge where the running pass would write the given word.
  task automatic train_on_word(int word, bit [31:0] pc);
    mdp_op store;
    mdp_op load;
    longint write_edge;
    wait_idle();
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    load = new_load(pc, store.addr, 8'hff);
    load.exec_delay = -1;
    load.group_end = 1'b1;
    core.push(load);
    wait_dispatched(load);
    expect_true("pass still before the target word", model.sweep_active && model.sweep_word < word - 12);
    while (model.sweep_active && model.sweep_word < word - 12) @(posedge clk);
    write_edge = cycle + 12;
    load.exec_at = write_edge - 6;
    store.resolve_at = write_edge - 4;
    wait_until(write_edge + 1);
    expect_cycle("training write on the sweep's word", store.resolve_cycle + 4, write_edge);
    case_number++;
  endtask

  // Time a training write onto the sweep's current word, or the next ones.
  task automatic train_at_sweep(int lead);
    mdp_op store;
    mdp_op load;
    longint write_edge;
    int word;
    wait_idle();
    while (!model.sweep_active || model.sweep_word > 100) @(posedge clk);
    write_edge = cycle + 12;
    word = (model.sweep_word + int'(write_edge - cycle) - 1 + lead % 3) % SWEEP_WORDS;
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    load = new_load(pc_for_entry(word * 2 + lead % 2), store.addr, 8'hff);
    load.exec_delay = -1;
    load.group_end = 1'b1;
    core.push(load);
    wait_dispatched(load);
    load.exec_at = write_edge - 6;
    store.resolve_at = write_edge - 4;
    wait_until(write_edge + 2);
    case_number++;
  endtask

  task automatic test_retire();
    max_cycles = 12000;
    wait_initial_pass();
    retire_head_violation(1'b0);
    retire_head_violation(1'b1);
    retire_head_unflushed();

    // the same with the head store on the last SQ index, so that its load lies in the next pass
    queues_to_wrap(1'b0);
    retire_head_violation(1'b0);
    queues_to_wrap(1'b0);
    retire_head_violation(1'b1);
    queues_to_wrap(1'b0);
    retire_head_unflushed();

    // full SQ churn with force_wait: rows hold every older store, slots reused one cycle after retire
    csr(1'b1, 2'd0, 32'h3);
    traffic.loads_min = 0;
    traffic.loads_max = 2;
    traffic.stores_min = 2;
    traffic.stores_max = 4;
    traffic.resolve_min = 1;
    traffic.resolve_max = 12;
    traffic.never_resolve_percent = 20;
    traffic.alias_percent = 20;
    core.retire_percent = 40;
    core.random_slots = 1'b1;
    fork
      begin
        while (!test_done) begin
          traffic.fill(32);
          core.retire_stores_max = urand(0, 4);
          core.retire_loads_max = urand(0, 4);
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(2000);

    // full LQ churn
    csr(1'b1, 2'd0, 32'h1);
    traffic.loads_min = 2;
    traffic.loads_max = 4;
    traffic.stores_min = 0;
    traffic.stores_max = 1;
    traffic.resolve_max = 6;
    wait_cycles(2000);
    test_done = 1'b1;
    wait_cycles(2);
    core.retire_percent = 100;
    core.retire_stores_max = 4;
    core.retire_loads_max = 4;
    stop_traffic();
    expect_true("cycles with a full SQ", core.sq_full_cycles > 200);
    expect_true("cycles with a full LQ", core.lq_full_cycles > 200);
    expect_true("slots dispatched again in the cycle after retire", core.reuse_after_retire > 200);
  endtask

  // The store at the SQ head resolves in N and retires in N+4; the load is squashed in N+3.
  task automatic retire_head_violation(bit flush_with_retire);
    mdp_op store;
    mdp_op load;
    bit [36:0] addr = traffic.fresh_addr();
    longint resolved;
    wait_idle();
    store = new_store(addr, 8'hff, -2);
    core.push(store);
    load = new_load(pc_for_entry(600 + case_number), addr, 8'h10);
    load.exec_delay = -1;
    core.push(load);
    wait_dispatched(load);
    load.exec_at = cycle + 2;
    store.resolve_at = cycle + 3;
    load.hold_retire = 1'b1;
    resolved = store.resolve_at;
    wait_until(resolved + (flush_with_retire ? 3 : 2));
    core.request_flush_at_load(load);
    wait_until(resolved + 6);
    expect_cycle("store resolve", store.resolve_cycle, resolved);
    expect_cycle("squash for the store at the head", load.squash_cycle, resolved + 3);
    expect_cycle("store at the head retires", store.retire_cycle, resolved + 4);
    expect_cycle("load flushed", load.end_cycle, resolved + (flush_with_retire ? 4 : 3));
    wait_idle();
    case_number++;
  endtask

  // The core may also let the violating load retire with its store in N+4.
  task automatic retire_head_unflushed();
    mdp_op store;
    mdp_op load;
    bit [36:0] addr = traffic.fresh_addr();
    longint resolved;
    wait_idle();
    store = new_store(addr, 8'hff, -2);
    core.push(store);
    load = new_load(pc_for_entry(650), addr, 8'h01);
    load.exec_delay = -1;
    core.push(load);
    wait_dispatched(load);
    load.exec_at = cycle + 2;
    store.resolve_at = cycle + 3;
    while (store.resolve_cycle < 0) @(posedge clk);
    resolved = store.resolve_cycle;
    wait_until(resolved + 6);
    expect_cycle("squash", load.squash_cycle, resolved + 3);
    expect_cycle("store retires in N+4", store.retire_cycle, resolved + 4);
    expect_cycle("load retires with it", load.retire_cycle, resolved + 4);
    case_number++;
  endtask

  task automatic test_random();
    max_cycles = 16000;
    core.random_slots = 1'b1;
    core.random_pipes = 1'b1;
    core.squash_flush_percent = urand(20, 80);
    core.random_flush_percent = urand(1, 3);
    core.dispatch_on_flush = chance(50);
    traffic.alias_percent = urand(20, 60);
    traffic.eager_percent = urand(5, 40);
    traffic.pool_percent = urand(5, 20);
    traffic.pc_count = urand(8, 64);
    traffic.split_percent = urand(0, 10);
    traffic.replay_percent = urand(5, 15);
    traffic.never_resolve_percent = urand(0, 20);
    traffic.never_exec_percent = urand(0, 20);
    traffic.resolve_max = urand(3, 10);
    wait_ready();
    fork
      begin
        while (!test_done) begin
          traffic.fill(24);
          if (chance(2)) core.retire_percent = urand(30, 100);
          if (chance(1)) core.dispatch_hold = chance(20);
          if (chance(1)) core.csr_request(1'b1, 2'd0, 32'(urand(0, 7)));
          if (chance(1)) core.csr_request(1'b1, 2'd1, 32'(urand(0, 200)));
          if (chance(1)) core.csr_request(1'b0, 2'(urand(0, 3)), 32'h0);
          @(posedge clk);
        end
      end
    join_none
    for (int round = 0; round < 3; round++) begin
      wait_cycles(urand(1500, 2500));
      if (chance(50)) begin
        apply_reset(4);
        wait_ready();
      end
    end
    test_done = 1'b1;
    wait_cycles(2);
    core.retire_percent = 100;
    core.random_flush_percent = 0;
    stop_traffic();
    expect_true("squashes stopped by train_off", model.trainings_stopped > 0);
    expect_true("squashes trained with train_off clear", model.train_writes > 0);
  endtask

  // Every copy, macro and half of the prediction table, and every CAM row and byte.
  task automatic test_arrays();
    int entries [$];
    int slots [$];
    int distances [$];
    max_cycles = 80000;
    wait_initial_pass();
    csr(1'b1, 2'd1, 32'h0);

    // train one entry in each copy, macro and half, then read it and its word-mate back through the copy
    for (int slot = 0; slot < 4; slot++)
      for (int macro = 0; macro < 4; macro++)
        for (int half = 0; half < 2; half++) begin
          int word = (slot * 29 + macro * 7 + half * 64 + 5) % 128;
          int entry = macro * 256 + word * 2 + half;
          int distance = 1 + (slot * 8 + macro * 2 + half) % 32;
          longint written;
          train_entry(entry, distance);
          read_vector(slot, entry, distance, 1'b1);
          read_vector(slot, entry, distance, 1'b0);
          read_vector(slot, entry ^ 1, 0, 1'b1);
          entries.push_back(entry);
          slots.push_back(slot);
          distances.push_back(distance);
        end

    // the other copies hold the same words
    foreach (entries[i]) read_vector((slots[i] + 1 + i % 3) % 4, entries[i], distances[i], 1'b1);

    // one pass clears every bit
    csr(1'b1, 2'd1, 32'h1);
    while (!model.sweep_active) @(posedge clk);
    csr(1'b1, 2'd1, 32'h0);
    while (model.sweep_active) @(posedge clk);
    foreach (entries[i]) read_vector(slots[i], entries[i], 0, 1'b1);

    // CAM: every row and byte, positive and negative, and every address bit
    csr(1'b1, 2'd0, 32'h0);
    for (int byte_index = 0; byte_index < 8; byte_index++)
      for (int shift = 0; shift < 2; shift++) begin
        cam_batch(byte_index, 1'b1, -1);
        cam_batch(byte_index, 1'b0, -1);
      end
    cam_batch(0, 1'b0, 0);
    cam_batch(0, 1'b0, 18);

    // matrix: every row bit from every slot
    csr(1'b1, 2'd0, 32'h3);
    for (int slot = 0; slot < 4; slot++)
      for (int column = 0; column < SQ_ENTRIES; column++)
        matrix_column(slot);
    csr(1'b1, 2'd0, 32'h1);
  endtask

  // Under force_wait a row holds exactly the older unresolved stores. One held store takes the next SQ
  // index, and loads from one slot alone fill every LQ position behind it, so that each row is written
  // from that slot with that column as its only bit. A row bit lost in the write shows as a ready bit
  // before the store resolves; the model compare sees it.
  task automatic matrix_column(int slot);
    mdp_op store;
    mdp_op load;
    wait_idle();
    store = new_store(traffic.fresh_addr(), 8'hff, -2);
    core.push(store);
    for (int row = 0; row < LQ_ENTRIES; row++) begin
      load = new_load(32'(row), traffic.fresh_addr(), 8'hff);
      load.slot = slot;
      load.group_end = 1'b1;
      core.push(load);
    end
    wait_dispatched(load);
    store.resolve_at = cycle + 4;
    wait_idle();
  endtask

  // Violation at the given distance for the PC whose entry is given.
  task automatic train_entry(int entry, int distance);
    mdp_op store;
    mdp_op load;
    bit [36:0] addr = traffic.fresh_addr();
    wait_idle();
    store_then_load(distance, 1'b0, addr, 8'hff, addr, 8'hff, pc_for_entry(entry), store, load);
    load.exec_delay = -1;
    load.exec_at = cycle + 2;
    store.resolve_at = cycle + 3;
    wait_until(cycle + 8);
    expect_cycle("training squash", load.squash_cycle, store.resolve_cycle + 3);
    wait_idle();
  endtask

  // A load of the entry's PC on one slot behind 32 held stores. Resolving them one a cycle from distance 1
  // up shows the largest recorded distance by the ready cycle, from distance 32 down the smallest.
  task automatic read_vector(int slot, int entry, int distance, bit upward);
    mdp_op stores [32];
    mdp_op load;
    longint first;
    wait_idle();
    for (int i = 0; i < 32; i++) begin
      stores[i] = new_store(traffic.fresh_addr(), 8'hff, -2);
      core.push(stores[i]);
    end
    load = new_load(pc_for_entry(entry), traffic.fresh_addr(), 8'hff);
    load.slot = slot;
    load.group_end = 1'b1;
    core.push(load);
    wait_dispatched(load);
    first = load.disp_cycle + 6;
    for (int j = 1; j <= 32; j++) stores[32 - j].resolve_at = upward ? first + j - 1 : first + 32 - j;
    wait_until(first + 36);
    if (distance == 0)
      expect_cycle($sformatf("entry %0d on slot %0d holds no bit", entry, slot), load.ready_cycle, load.disp_cycle + 5);
    else
      expect_cycle($sformatf("entry %0d on slot %0d holds distance %0d", entry, slot, distance), load.ready_cycle,
                   upward ? first + distance + 1 : first + 34 - distance);
    case_number++;
  endtask

  // Stores interleaved with loads that execute before any store resolves: S0 L0 S1 L1 ... Each S_k resolves
  // in its own cycle, so with overlapping masks the squash names L_k three cycles later and with disjoint
  // masks (or an address one bit away) nothing is squashed. Consecutive batches start at different rows.
  task automatic cam_batch(int byte_index, bit overlap, int address_bit);
    mdp_op stores [$];
    mdp_op loads [$];
    bit [36:0] addr = traffic.fresh_addr() ^ 37'h0a_5a5a_5a50;
    int count = (LQ_ENTRIES < SQ_ENTRIES) ? LQ_ENTRIES : SQ_ENTRIES;
    longint first;
    longint squashes;
    wait_idle();
    repeat (urand(1, LQ_ENTRIES - 1)) begin
      mdp_op pad = new_load(pc_for_entry(800), traffic.fresh_addr(), 8'hff);
      core.push(pad);
    end
    wait_idle();
    for (int k = 0; k < count; k++) begin
      mdp_op store = new_store(addr, overlap ? 8'(1 << byte_index) : ~8'(1 << byte_index), -2);
      mdp_op load = new_load(pc_for_entry(810 + k % 4), addr, 8'(1 << byte_index));
      if (address_bit >= 0) begin
        store.addr = addr ^ (37'h1 << ((address_bit + k) % 37));
        store.mask = 8'hff;
        load.mask = 8'hff;
      end
      load.exec_delay = 1;
      load.exec_on_ready = 1'b0;
      core.push(store);
      core.push(load);
      stores.push_back(store);
      loads.push_back(load);
    end
    wait_dispatched(loads[count - 1]);
    while (loads[count - 1].exec_cycle < 0) @(posedge clk);
    first = cycle + 2;
    squashes = rules.squashes;
    for (int k = 0; k < count; k++) stores[k].resolve_at = first + k;
    wait_until(first + count + 4);
    for (int k = 0; k < count; k++)
      if (overlap && address_bit < 0)
        expect_cycle($sformatf("squash of LQ %0d, byte %0d", loads[k].lq, byte_index), loads[k].squash_cycle,
                     stores[k].resolve_cycle + 3);
    if (!overlap || address_bit >= 0)
      expect_true($sformatf("no squash for disjoint bytes or addresses (byte %0d, address bit %0d)", byte_index, address_bit),
                  rules.squashes == squashes);
    case_number++;
  endtask

  // Cases from the ordering models, each from an empty block after a reset and its initial pass.
  task automatic test_ordering();
    max_cycles = 4000;
    for (int round = 0; round < 4; round++) begin
      restart_block();
      if (round == 0 && inject == "flush_past_group") ordering_flush_past_group();
      ordering_discard_reuse(round);
      restart_block();
      ordering_stale_row(round);
    end
  endtask

  task automatic restart_block();
    wait_initial_pass();
    wait_idle();
    wait_csr_idle();
    apply_reset(4);
    wait_initial_pass();
    wait_cycles(2);
  endtask

  // A flush position past the tail before the same cycle's group breaks the interface rule.
  task automatic ordering_flush_past_group();
    mdp_op load = new_load(pc_for_entry(700), traffic.fresh_addr(), 8'hff);
    core.dispatch_hold = 1'b1;
    core.push(load);
    core.flush_request = 1'b1;
    core.flush_request_lq = 1;
    core.flush_request_sq = 0;
    core.dispatch_on_flush = 1'b1;
    core.dispatch_hold = 1'b0;
    wait_cycles(1);
    core.dispatch_on_flush = 1'b0;
    wait_cycles(10);
  endtask

  // Load at {0,0} discarded with the flush of cycle 0, the same position taken in cycle 1, ready in exactly D+5.
  task automatic ordering_discard_reuse(int slot);
    mdp_op load = new_load(pc_for_entry(701), traffic.fresh_addr(), 8'hff);
    longint start;
    load.slot = slot;
    core.dispatch_hold = 1'b1;
    core.push(load);
    core.flush_request = 1'b1;
    core.flush_request_lq = core.lq_tail;
    core.flush_request_sq = core.sq_tail;
    core.dispatch_on_flush = 1'b1;
    core.dispatch_hold = 1'b0;
    start = cycle + 1;
    wait_cycles(1);
    core.dispatch_on_flush = 1'b0;
    wait_dispatched(load);
    expect_cycle("load dispatched again after the discard", load.disp_cycle, start + 1);
    expect_cycle("first load at LQ 0", load.lq, 0);
    wait_until(start + 8);
    expect_cycle("ready of the load taken after the discard", load.ready_cycle, start + 6);
    case_number++;
  endtask

  // Load A is flushed in cycle 2 while force_wait is turned on; B takes A's position in cycle 3 and waits for
  // store S, resolved in cycle 9. A stale row write of A at edge 5 would make B ready from cycle 6.
  task automatic ordering_stale_row(int slot);
    mdp_op store = new_store(traffic.fresh_addr(), 8'hff, -2);
    mdp_op load = new_load(pc_for_entry(702), traffic.fresh_addr(), 8'hff);
    mdp_op copy;
    longint start;
    csr(1'b1, 2'd0, 32'h0);
    wait_cycles(4);
    store.group_end = 1'b1;
    load.slot = slot;
    load.group_end = 1'b1;
    core.dispatch_hold = 1'b1;
    core.push(store);
    core.push(load);
    core.dispatch_hold = 1'b0;
    start = cycle + 1;
    wait_until(start + 1);
    expect_cycle("store S", store.disp_cycle, start);
    expect_cycle("load A", load.disp_cycle, start + 1);
    core.request_flush_at_load(load);
    core.csr_request(1'b1, 2'd0, 32'h3);
    wait_until(start + 3);
    expect_cycle("load A flushed", load.end_cycle, start + 2);
    copy = core.lq_slot[0];
    expect_true("load B in LQ 0", copy != null);
    if (copy != null) expect_cycle("load B", copy.disp_cycle, start + 3);
    store.resolve_at = start + 9;
    wait_until(start + 13);
    if (copy != null) expect_cycle("ready of load B after its store", copy.ready_cycle, start + 11);
    csr(1'b1, 2'd0, 32'h1);
    case_number++;
  endtask

  // RUN CONTROL
  task automatic run_selected();
    case (test_name)
      "workload":    test_workload();
      "alias":       test_alias();
      "latency":     test_latency();
      "reset":       test_reset();
      "flush":       test_flush();
      "csr":         test_csr();
      "train_sweep": test_train_sweep();
      "retire":      test_retire();
      "random":      test_random();
      "ordering":    test_ordering();
      "arrays":      test_arrays();
      default:       bench_log::fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(10);
  endtask

  // WRAP CASES THAT A RUN MUST REACH
  // ordering starts every case from an empty block at position {0, 0} after a reset, so it reaches none.
  function automatic void required_reach(string test, ref string cases [$]);
    case (test)
      "workload":    cases = '{"lq_wrap", "sq_wrap", "search_wrap", "squash_wrap", "window_wrap"};
      "alias":       cases = '{"alias_distances_same", "alias_distances_across", "squash_wrap", "search_wrap",
                               "full_window", "window_wrap", "lq_wrap", "sq_wrap"};
      "latency":     cases = '{"lq_wrap", "sq_wrap", "window_wrap"};
      "reset":       cases = '{"lq_wrap", "sq_wrap", "search_wrap", "squash_wrap", "window_wrap"};
      "flush":       cases = '{"lq_flush_wrap", "sq_flush_wrap", "lq_wrap", "sq_wrap", "search_wrap", "squash_wrap",
                               "window_wrap", "full_window"};
      "csr":         cases = '{"lq_wrap", "sq_wrap", "lq_flush_wrap", "sq_flush_wrap", "search_wrap", "squash_wrap",
                               "window_wrap"};
      "train_sweep": cases = '{"lq_wrap", "sq_wrap", "search_wrap", "squash_wrap", "window_wrap"};
      "retire":      cases = '{"lq_wrap", "sq_wrap", "search_wrap", "squash_wrap", "window_wrap", "full_window"};
      "arrays":      cases = '{"lq_wrap", "sq_wrap", "search_wrap", "squash_wrap", "window_wrap", "full_window"};
      "random":      cases = '{"lq_wrap", "sq_wrap", "lq_flush_wrap", "sq_flush_wrap", "search_wrap", "squash_wrap",
                               "window_wrap", "full_window"};
      default:       cases = {};
    endcase
  endfunction

  function automatic void check_reach();
    string cases [$];
    required_reach(test_name, cases);
    foreach (cases[i]) begin
      string name = cases[i];
      if (name == "alias_distances_same" || name == "alias_distances_across") begin
        bit across = (name == "alias_distances_across");
        int want = across ? SQ_ENTRIES : SQ_ENTRIES - 1;
        if (rules.reach_count(name) != want)
          bench_log::fail($sformatf("reach: %s %0d of %0d, missing%s", name, rules.reach_count(name), want,
                                    rules.distances_missing(across)));
      end else if (!rules.reached.exists(name)) begin
        bench_log::fail($sformatf("reach: no case named %s", name));
      end else if (rules.reached[name] == 0) begin
        bench_log::fail($sformatf("reach: %s not reached", name));
      end
    end
  endfunction

  task automatic report();
    $display("run %s seed %0d: %0d cycles, %0d output compares, %0d gate compares, %0d directed checks, %0d rule checks",
             test_name, seed, cycle, checks, gate_compares, directed_checks, rules.rule_checks);
    $display("loads %0d, stores %0d, row writes %0d, squashes %0d, training writes %0d, flushes %0d, resets %0d",
             core.loads_dispatched, core.stores_dispatched, model.row_writes, model.squashes, model.train_writes,
             core.flushes, core.resets_seen);
    $display("sweep steps %0d, passes %0d, training against the sweep %0d, trained bits swept %0d, register accesses %0d",
             model.sweep_steps, model.sweep_passes, model.train_sweep_collisions, model.trained_bits_swept, core.csr_done);
    $display("full LQ %0d cycles, full SQ %0d cycles, reuse after retire %0d, after flush %0d, groups discarded %0d, replays %0d",
             core.lq_full_cycles, core.sq_full_cycles, core.reuse_after_retire, core.reuse_after_flush, core.discarded_groups,
             core.replays);
    $display("replays in a resolve cycle %0d, meeting an older overlapping store with the old entry only %0d, with the new address %0d",
             core.replays_at_resolve, core.replays_old_overlap, core.replays_new_overlap);
    $display("retire and flush %0d, resolve and flush of the store %0d, execute and flush of the load %0d, bypass matches %0d",
             model.retire_with_flush, model.resolve_with_flush, model.execute_with_flush, model.bypass_matches);
    $display("split resolves %0d (matching %0d), pipes matching different loads %0d, squash picks dropped by a flush %0d",
             model.split_resolves, model.split_matches, model.pipes_matching_apart, model.squashes_flushed);
    $display("row writes met by a clear %0d, reads of a word being trained %0d or swept %0d, CTRL writes at dispatch %0d, full groups %0d",
             model.rows_cleared_at_write, model.read_train_same_word, model.read_sweep_same_word, model.ctrl_writes_at_dispatch,
             model.full_groups);
    $display("rows counted by WAITS %0d (freed by a flush in D+3 %0d), counter writes meeting an event %0d, reads meeting one %0d, events at all ones %0d",
             model.rows_counted, model.rows_counted_then_flushed, model.counter_writes_at_event, model.counter_reads_at_event,
             model.counter_events_saturated);
    $display("squashes stopped by train_off %0d (during a pass %0d), CTRL writes of enable or train_off meeting a squash in C+1 or C+2 %0d",
             model.trainings_stopped, model.trainings_stopped_in_pass, model.ctrl_writes_at_squash);
    $display("gate openings in the first cycle of a reset %0d", model.openings_in_reset);
    for (int copy = 0; copy < COPIES; copy++)
      $display("copy %0d: macro reads %0d %0d %0d %0d, macro writes %0d %0d %0d %0d", copy,
               model.macro_reads[copy][0], model.macro_reads[copy][1], model.macro_reads[copy][2], model.macro_reads[copy][3],
               model.macro_writes[copy][0], model.macro_writes[copy][1], model.macro_writes[copy][2],
               model.macro_writes[copy][3]);
    foreach (rules.reach_cases[i])
      $display("REACHED %s %0d", rules.reach_cases[i], rules.reach_count(rules.reach_cases[i]));
    if (rules.distances_missing(1'b0) != "") $display("alias distances not reached in one pass:%s", rules.distances_missing(1'b0));
    if (rules.distances_missing(1'b1) != "") $display("alias distances not reached across the wrap:%s", rules.distances_missing(1'b1));
    check_reach();
    if (bench_log::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endtask

  initial begin
    drive = '0;
    seen = '0;
    cycle = 0;
    max_cycles = 20000;
    reset_drive = 1'b0;
    test_done = 1'b0;
    stop_now = 1'b0;
    reset_low_cycle = -1;
    reset_high_cycle = -1;
    window_start_cycle = 0;
    window_start_rows = 0;
    mismatches = 0;
    checks = 0;
    directed_checks = 0;
    case_number = 0;
    expect_injected = 1'b0;
    first_release = 4;
    replay_squash_cycle = -1;
    old_entry_cycle = -1;
    old_entry_lq = '0;
    marked_squashes = '0;
    marked_waits = '0;
    read_after_lost_events = 1'b0;
    read_after_reset = 1'b0;
    fault_pc = '1;
    gate_compares = 0;
    gate_cells = 1'b0;
    gates_required = $test$plusargs("gates=cells");
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($urandom(seed));
    bench_log::errors = 0;
    mdp_op::next_id = 0;
    model = new();
    model.fault = inject;
    core = new();
    rules = new();
    traffic = new(core);
    core.inject = inject;
    $display("run %s seed %0d, LQ_ENTRIES %0d, period %0.3f ns", test_name, seed, LQ_ENTRIES, period_ns);

    // reset at its minimum length from a random start
    fork
      begin
        reset_low_cycle = 0;
        repeat (4) @(posedge clk);
        #1ps;
        reset_drive = 1'b1;
        reset_high_cycle = 4;
      end
      begin
        run_selected();
        stop_now = 1'b1;
      end
    join_none
    while (!stop_now) begin
      @(negedge clk);
      cycle_step();
    end
    report();
    $finish;
  end

endmodule
