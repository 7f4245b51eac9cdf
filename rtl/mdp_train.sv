// Training write formed from the squash on the port.

module mdp_train
  import mdp_pkg::*;
(
  input  logic                                 ctrl_enable,
  input  logic                                 ctrl_train_off,
  input  logic                                 squash_valid,
  input  logic [HASH_BITS-1:0]                 squash_entry,
  input  logic [STORE_PIPES-1:0]               squash_hit,
  input  logic [STORE_PIPES*DISTANCE_BITS-1:0] squash_distance,
  output logic                                 train_valid,
  output logic [HASH_BITS-1:0]                 train_entry,
  output logic [VECTOR_BITS-1:0]               train_bits
);

  logic [DISTANCE_BITS-1:0] distance;
  logic [STORE_PIPES-1:0]   hit;

  // A store match trains nothing while CTRL.train_off is set.
  assign hit = squash_hit & ~{STORE_PIPES{ctrl_train_off}};

  // DISTANCE BITS
  // Distances 33 to 48 have no vector bit, so such a squash may leave nothing to write.
  always_comb begin
    train_bits = '0;
    for (int p = 0; p < STORE_PIPES; p++) begin
      distance = squash_distance[p*DISTANCE_BITS +: DISTANCE_BITS];
      for (int i = 0; i < VECTOR_BITS; i++) begin
        if (hit[p] && distance == DISTANCE_BITS'(i + 1)) begin
          train_bits[i] = 1'b1;
        end
      end
    end
  end

  assign train_valid = squash_valid & ctrl_enable & (|train_bits);
  assign train_entry = squash_entry;

endmodule
