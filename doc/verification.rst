Verification
============

The top-level testbench (``tb/mlse_tb.sv``) drives the block at its ports and
checks every egress beat bit-exact against the reference model's vectors in
``tests/cases``, which ``model/gen_cases.py`` writes. It holds the interface
rules as assertions, stops on a watchdog, and tests the tile where it stands,
sixteen times, inside the top. The sign-off command builds it with Verilator
and runs it once for each run below.

Runs
----

====================  ==============================================================================
Run                   Stimulus and checks
====================  ==============================================================================
``workload``          sustained full-rate ingress, prints ``symbols_per_kcycle``, ``latency_cycles``
                      and ``window_symbols``
``noiseless``         known symbols with no noise, every decision equal to the symbol sent, then a
                      compute reset sampled low at exactly two edges while the engines stand between
                      windows, and a new table (D) with a scattered stream from window 0; then a
                      commit written under a compute reset and met by a ring reset, with ``rst_n``
                      released from 10.7 ns before to 0.3 ns after the ring reset's A2, the count
                      checked against the windows' table in each trial
``pauses``            pauses right after a window's last beat, and ingress stopped for good, every
                      window out within 88 cycles
``compute_reset``     compute resets in mid-traffic with a beat in the first cycle after each
``ring_reset``        ring resets in mid-traffic with a frame in the first cycle after each, a
                      write taken at A1 that must have no effect, and a commit pending through a
                      compute reset that ends just after a ring reset's A2, which must be dropped
``update``            table updates in mid-traffic, bit-exact at the window read back over the ring,
                      and a commit with ingress idle, which must be taken without further ingress
``stalls``            ingress pauses of random length and phase, two seeds
``ring``              register readback over the ring, read after write
``bank_contention``   a twelve-cycle pause that makes window 21's first reverse read lose its bank to
                      window 20's third, a two-cycle pause that leaves window 32's first forward read
                      alone on its bank, eleven windows younger than the oldest window still reading,
                      an eight-cycle pause whose losses wrap around the arbiters' age order, and
                      eight pause pairs that pile older windows' due reads onto the bank of a
                      younger window's first word, one pair for each bank, each held to 88 cycles
                      only by that bank's early reads
``update_pauses``     an update tagged for window 24 between pauses before windows 13 and 23, then a
                      compute reset whose A2 is swept over the cycles after a commit, with a ring
                      reset inside it, the count checked against the windows' table in each trial
``update_reset``      ring resets from 0 to 7 ring cycles after a commit at 4 ns and 7.3 ns ring
                      periods, and compute resets against a taken and a pending commit
====================  ==============================================================================

All twelve runs pass on the RTL of commit b40b457 with the bench of this
chapter, with 12 symbols a cycle, a workload latency of 84 cycles and at most
86 cycles over all runs.

Coverage and mutants
--------------------

The sign-off coverage check found 100% of the top's lines (562) and branches
(190) reached on the present RTL (top sign-off 4). The mutant check caught
27 of 30 mutants over all modules and 17 of 20 in control logic at the top
(top sign-off 4), and 28 of 30 and 18 of 20 at the tile (tile sign-off 9),
with two of the tile's control mutants proved equivalent and replaced. The
survivors of both runs are those below.

Survivors
~~~~~~~~~

Each survivor was examined. Those below are believed unreachable from the
ports, for the reason given. The reasons rest on reasoning and on probe runs
outside the bench (the twelve runs, 38 more ``stalls`` seeds and 300 random
two-pause patterns), not on a proof.

==============================================  ==================================================================
Survivor                                        Reason
==============================================  ==================================================================
Tile: the last step does not wait for a         A result would have to wait about 57 cycles for its grant. Grants
granted result (two mutants in ``step``)        come every four cycles in window order and a tile gets a window at
                                                most every 64 cycles, so the longest wait seen is 6 cycles.
Tile: reset removed from the ACS and branch-    The registers behind these gates have no reset value and every
metric gate enables                             valid step reloads them before they are read. Stage valids and the
                                                step count are reset, and the first step forces the start metrics.
Top: ingress ``beat_valid`` reset removed       ``in_ready`` is masked by the same synchronized reset, so no beat
                                                is accepted during the reset anyway.
Top: ring ``out_valid`` stuck at 1 in           The stored write already requires a valid frame taken outside the
``leave``                                       reset, which is the next value of ``out_valid``.
Top: ingress ``queue_full`` stuck at 0          Needs a tile two windows behind or 32 windows in flight. Egress has
                                                no back-pressure, and ``queue_full`` never rose.
Top: bank 4's early-read arbiter, the prefix    The prefix only matters when reader 28 (tile 14's forward reader)
at position 28 stuck at 0                       asks bank 4 for an early read. Tile 14's windows start at a word
                                                in bank 4, so bank 4 only ever holds that reader's first word,
                                                which is never read early.
Top: fresh-word bank match stuck at 0           Only adds a cycle to a forward read that has two cycles of slack
                                                against the window's last reverse read, so latency is unchanged.
Top: tile 11 backward ``acs_last`` stuck at 1   The backward finish is ANDed with the forward finish, and both
                                                engines step together.
==============================================  ==================================================================

Not covered
-----------

Gate-level simulation, the four-state simulation and the scan shift
simulation are not part of these runs. The back-pressure paths above
(``queue_full`` and the result wait) are never exercised, so their logic is
checked by reading only.
