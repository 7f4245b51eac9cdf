// Register port with the CTRL, SWEEP, SQUASHES and WAITS registers.

module mdp_csr
  import mdp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     accept,
  input  logic                     csr_req,
  input  logic                     csr_write,
  input  logic [1:0]               csr_addr,
  input  logic [CSR_BITS-1:0]      csr_wdata,
  output logic                     csr_ack,
  output logic [CSR_BITS-1:0]      csr_rdata,
  output logic                     ctrl_enable,
  output logic                     ctrl_force_wait,
  output logic                     ctrl_train_off,
  output logic [INTERVAL_BITS-1:0] sweep_interval,
  output logic                     sweep_written,
  input  logic [CSR_BITS-1:0]      squashes,
  input  logic [CSR_BITS-1:0]      waits,
  output logic                     squashes_written,
  output logic                     waits_written,
  output logic [CSR_BITS-1:0]      write_data
);

  localparam logic [1:0] ADDR_CTRL = 2'd0;
  localparam logic [1:0] ADDR_SWEEP = 2'd1;
  localparam logic [1:0] ADDR_SQUASHES = 2'd2;
  localparam logic [1:0] ADDR_WAITS = 2'd3;

  logic                     request;     // captured request, performed this cycle
  logic                     quiet;       // cycle after the acknowledge, port ignored
  logic                     write;
  logic [1:0]               address;
  logic                     idle;
  logic                     ctrl_selected;
  logic                     sweep_selected;
  logic                     squashes_selected;
  logic                     waits_selected;
  logic [2:0]               ctrl_next;
  logic [INTERVAL_BITS-1:0] interval_next;
  logic [CSR_BITS-1:0]      read_value;
  logic [CSR_BITS-1:0]      read_data;

  // CAPTURE
  // Only the request is qualified in front of its register. Write, address and data are taken raw
  // every cycle, because csr_req holds them steady until the acknowledge.
  assign idle = ~request & ~csr_ack & ~quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      quiet <= 1'b0;
    end
    else begin
      request <= csr_req & accept & idle;
      quiet <= csr_ack;
    end
  end

  always_ff @(posedge clk) begin
    write <= csr_write;
    address <= csr_addr;
    write_data <= csr_wdata;
  end

  // PERFORM
  assign ctrl_selected = address == ADDR_CTRL;
  assign sweep_selected = address == ADDR_SWEEP;
  assign squashes_selected = address == ADDR_SQUASHES;
  assign waits_selected = address == ADDR_WAITS;
  assign sweep_written = request & write & sweep_selected;
  assign squashes_written = request & write & squashes_selected;
  assign waits_written = request & write & waits_selected;

  always_comb begin
    ctrl_next = {ctrl_train_off, ctrl_force_wait, ctrl_enable};
    if (request && write && ctrl_selected) begin
      ctrl_next = write_data[2:0];
    end
  end

  always_comb begin
    interval_next = sweep_interval;
    if (sweep_written) begin
      interval_next = write_data[INTERVAL_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b1;
      ctrl_force_wait <= 1'b0;
      ctrl_train_off <= 1'b0;
      sweep_interval <= INTERVAL_RESET;
    end
    else begin
      ctrl_enable <= ctrl_next[0];
      ctrl_force_wait <= ctrl_next[1];
      ctrl_train_off <= ctrl_next[2];
      sweep_interval <= interval_next;
    end
  end

  // ACKNOWLEDGE
  // A write returns the value the register holds after it. A counter read returns the count register
  // itself, which keeps the counters' adders off this path.
  always_comb begin
    read_value = '0;
    if (ctrl_selected) begin
      read_value[2:0] = ctrl_next;
    end
    if (sweep_selected) begin
      read_value[INTERVAL_BITS-1:0] = interval_next;
    end
    if (squashes_selected) begin
      read_value = write ? write_data : squashes;
    end
    if (waits_selected) begin
      read_value = write ? write_data : waits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      csr_ack <= 1'b0;
      read_data <= '0;
    end
    else begin
      csr_ack <= request;
      read_data <= request ? read_value : '0;
    end
  end

  assign csr_rdata = read_data;

endmodule
