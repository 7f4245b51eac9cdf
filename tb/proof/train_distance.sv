// Training write of the RTL against that of a variant store distance, for every squash register value.

module train_distance_check
  import mdp_pkg::*;
(
  input  logic                          ctrl_enable,
  input  logic                          ctrl_train_off,
  input  logic                          squash_valid,
  input  logic [HASH_BITS-1:0]          squash_entry,
  input  logic [STORE_PIPES-1:0]        squash_hit,
  input  sq_pos_t                       squash_load_sq,
  input  logic [STORE_PIPES*SQ_POS-1:0] squash_store_sq
);

  logic [STORE_PIPES*DISTANCE_BITS-1:0] distance;
  logic [STORE_PIPES*DISTANCE_BITS-1:0] variant_distance;
  logic                                 train_valid;
  logic [HASH_BITS-1:0]                 train_entry;
  logic [VECTOR_BITS-1:0]               train_bits;
  logic                                 variant_valid;
  logic [HASH_BITS-1:0]                 variant_entry;
  logic [VECTOR_BITS-1:0]               variant_bits;

  // DISTANCES
  // The same call as the squash unit's, once with the RTL's package and once with the variant.
  always_comb begin
    for (int k = 0; k < STORE_PIPES; k++) begin
      distance[k*DISTANCE_BITS +: DISTANCE_BITS] = mdp_pkg::sq_distance(squash_load_sq, squash_store_sq[k*SQ_POS +: SQ_POS]);
      variant_distance[k*DISTANCE_BITS +: DISTANCE_BITS] = mdp_pkg_variant::sq_distance(squash_load_sq, squash_store_sq[k*SQ_POS +: SQ_POS]);
    end
  end

  // TRAINING WRITES
  mdp_train u_train (
    .ctrl_enable     (ctrl_enable),
    .ctrl_train_off  (ctrl_train_off),
    .squash_valid    (squash_valid),
    .squash_entry    (squash_entry),
    .squash_hit      (squash_hit),
    .squash_distance (distance),
    .train_valid     (train_valid),
    .train_entry     (train_entry),
    .train_bits      (train_bits)
  );

  mdp_train_variant u_variant (
    .ctrl_enable     (ctrl_enable),
    .ctrl_train_off  (ctrl_train_off),
    .squash_valid    (squash_valid),
    .squash_entry    (squash_entry),
    .squash_hit      (squash_hit),
    .squash_distance (variant_distance),
    .train_valid     (variant_valid),
    .train_entry     (variant_entry),
    .train_bits      (variant_bits)
  );

  // CHECKS
  // The cover shows that the variant moves some distance, so that the proof is not empty.
  always_comb begin
    assert (variant_valid == train_valid);
    assert (variant_entry == train_entry);
    assert (variant_bits == train_bits);
    cover (variant_distance != distance);
  end

endmodule
