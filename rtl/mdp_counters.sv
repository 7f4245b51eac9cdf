// Squash and row-wait counters read through the register port.

module mdp_counters
  import mdp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                squash_valid,
  input  logic [SLOTS-1:0]    row_set,
  input  logic                squashes_written,
  input  logic                waits_written,
  input  logic [CSR_BITS-1:0] write_data,
  output logic [CSR_BITS-1:0] squashes,
  output logic [CSR_BITS-1:0] waits
);

  logic [SLOTS-1:0]       wait_events;   // row writes of the previous cycle with a set bit
  logic [2:0]             wait_count;
  logic [CSR_BITS-1:0]    squashes_next;
  logic [CSR_BITS-1:0]    waits_next;

  // SATURATING SUM
  // The three low bits take the events (0 to 4). The upper bits are incremented by the low bits' carry
  // through a prefix AND of log depth, which keeps the 32-bit sum within about ten gates; written as a
  // plain add, it was mapped to a ripple of 30 gates that missed setup by 89 ps once routed. A carry
  // out of bit 31 stops the counter at all ones.
  function automatic logic [CSR_BITS-1:0] saturated_sum(logic [CSR_BITS-1:0] count, logic [2:0] events);
    localparam int UPPER = CSR_BITS - 3;
    logic [3:0]       low;
    logic [UPPER-1:0] ones;
    logic [UPPER-1:0] carry;
    logic [CSR_BITS-1:0] sum;
    low = {1'b0, count[2:0]} + {1'b0, events};
    ones = count[CSR_BITS-1:3];
    for (int distance = 1; distance < UPPER; distance = distance * 2) begin
      for (int bit_index = UPPER - 1; bit_index >= distance; bit_index--) begin
        ones[bit_index] = ones[bit_index] & ones[bit_index - distance];
      end
    end
    carry = {ones[UPPER-2:0], 1'b1} & {UPPER{low[3]}};
    sum = {count[CSR_BITS-1:3] ^ carry, low[2:0]};
    if (low[3] && ones[UPPER-1]) begin
      sum = '1;
    end
    return sum;
  endfunction

  // EVENTS
  // The row-write events are registered first, so that the 48-bit zero test of each row stays off
  // the counter's adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_events <= '0;
    end
    else begin
      wait_events <= row_set;
    end
  end

  always_comb begin
    wait_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      wait_count = wait_count + 3'(wait_events[s]);
    end
  end

  // COUNT
  // A write wins over the events of its cycle. The squash count is summed ahead of the squash, which
  // then only selects: fed into the sum's carry, the squash register set the worst placed path of the
  // 80-entry block (+38.7 ps at SS, through 14 gates of the carry).
  always_comb begin
    squashes_next = squashes;
    if (squash_valid) begin
      squashes_next = saturated_sum(squashes, 3'd1);
    end
    if (squashes_written) begin
      squashes_next = write_data;
    end
  end

  always_comb begin
    waits_next = saturated_sum(waits, wait_count);
    if (waits_written) begin
      waits_next = write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      squashes <= '0;
      waits <= '0;
    end
    else begin
      squashes <= squashes_next;
      waits <= waits_next;
    end
  end

endmodule
