// One copy of the prediction table: four SRAM macros, read decode and a shared write register set.

module mdp_table
  import mdp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        read_enable,
  input  logic [1:0]                  read_macro,
  input  logic [WORD_ADDR_BITS-1:0]   read_word,
  output logic [MACROS*WORD_BITS-1:0] read_data,

  input  logic                        train_valid,
  input  logic [HASH_BITS-1:0]        train_entry,
  input  logic [VECTOR_BITS-1:0]      train_bits,
  input  logic                        sweep_valid,
  input  logic [WORD_ADDR_BITS-1:0]   sweep_word
);

  logic [MACROS-1:0]         write_enable;
  logic [WORD_ADDR_BITS-1:0] write_address;
  logic                      write_ones;     // training sets bits, the sweep clears them
  logic [WORD_BITS-1:0]      write_mask;
  logic [MACROS-1:0]         enable_next;
  logic [WORD_ADDR_BITS-1:0] address_next;
  logic [WORD_BITS-1:0]      mask_next;

  // WRITE DECODE
  // Training takes the write ports ahead of the sweep. The command is registered once per copy
  // and the four macros share the address, data and mask nets.
  always_comb begin
    enable_next = '0;
    address_next = sweep_word;
    mask_next = '1;
    if (train_valid) begin
      enable_next[train_entry[9:8]] = 1'b1;
      address_next = train_entry[7:1];
      mask_next = train_entry[0] ? {train_bits, {VECTOR_BITS{1'b0}}} : {{VECTOR_BITS{1'b0}}, train_bits};
    end
    else if (sweep_valid) begin
      enable_next = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end
    else begin
      write_enable <= enable_next;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= address_next;
    write_ones <= train_valid;
    write_mask <= mask_next;
  end

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mdp_sram u_sram (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (read_enable && read_macro == 2'(m)),
      .read_address  (read_word),
      .read_data     (read_data[m*WORD_BITS +: WORD_BITS]),
      .write_enable  (write_enable[m]),
      .write_address (write_address),
      .write_data    ({WORD_BITS{write_ones}}),
      .write_mask    (write_mask)
    );
  end

endmodule
