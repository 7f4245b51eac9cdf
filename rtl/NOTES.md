# RTL notes

These notes record the choices we made where the interface rules leave the behaviour open, and the
implementation facts that verification and the layout need. They are meant to move into the
specification.

## Clock gate and macro cells

- The row clock gates instantiate `ICGx5_ASAP7_75t_L`. At the slow corner an x1 gate gives about
  270 ps of slew into 23 fF, and a matrix row is about 48 flops (near 35 fF with wire). The x5 cell
  gives about 115 ps into 46 fF.
- The platform lists `ICG*` as don't-use. That only stops synthesis from inferring gates, and the
  instantiated ones must be kept.
- Both clocks of every macro are tied to `clk` in `mdp_sram`.
- Simulation uses the project's own models in tb/models (`fakeregfile_128x64`, `ICGx5_ASAP7_75t_L`).

## Register port

- `csr_write`, `csr_addr` and `csr_wdata[23:0]` are registered raw every cycle. Only the request is
  qualified in front of its register (by `disp_ready` and by the port being idle). `csr_wdata[31:24]`
  reaches no register.
- The port is idle when no request is captured or acknowledged and it is not the cycle after an
  acknowledge. A request seen in that cycle is ignored, and a request still held in the next cycle is
  taken as a new one.
- A read of CTRL returns `{30'b0, force_wait, enable}` and a read of SWEEP returns `{8'b0, interval}`.

## Sweep

- The sweep issues a word in cycle X, the tables register it, and the macros write it at edge X+1.
  All timing below is given at the write edges.
- A pass writes words 0 to 127 in order. A cycle with a training write defers the whole sweep step
  (all sixteen macros), although training writes only one macro of each copy.
- After the last write of a pass at edge E, the first write of the next pass is at edge
  E + interval + 1. A SWEEP write performed at edge W counts as such a last write, so the next pass
  writes first at edge W + interval + 1 with the new interval. Only a write to address 1 restarts the
  count, and it does so even when the value is unchanged.
- A SWEEP write during a pass does not stop or restart the pass. The wait after the pass counts from
  its own last write.
- With interval 0 no pass starts. Writing a non-zero interval later starts the count at that write.
- The initial pass issues word 0 in the first cycle after the internal reset ends, so its first write
  is at the edge that ends the second cycle. Its flag clears at the edge of its last write and is
  high for the first 129 cycles after reset when no training write intervenes.

## Prediction tables

- Each copy has one write register set: four write enables, the word address, one data bit driven to
  all 64 data pins (ones for training, zeros for the sweep) and the 64-bit mask. Training places its
  32 bits in the half chosen by entry bit 0, under the mask.
- Only the addressed macro of a copy reads. The others have `ren_in` low and return X in simulation,
  so the select stage picks the word with a mux on the registered macro number and forces the vector
  to zero unless the read was enabled with CTRL.enable set and the initial pass over.
- force_wait is carried to the rotate stage and sets all 48 columns after the rotation.
- The rotation reverses the 32-bit vector into 48 columns and rotates it left by the load's SQ index
  in six binary steps, which places bit i at column (index - 1 - i) mod 48.

## Flops without reset

Every other flop is reset synchronously by the internal reset. These hold data only, and every use
is qualified by a flop that is reset:

| module | flops | qualified by |
|---|---|---|
| `mdp_reset_sync` | the two synchronizer stages | (they make the reset) |
| `mdp_csr` | write, address and data capture | captured request |
| `mdp_predict` | hash, LQ and SQ positions, macro and half number, mode bits, vector, columns | stage valid bits |
| `mdp_table` | write address, data bit and mask | write enables |
