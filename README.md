# Prestatyn-MLSE

Prestatyn-MLSE is the bidirectional reduced-state sequence detector of an 800G coherent DSP, built for ASAP7 at 1.125 GHz in two levels: the tile `mlse_tile` (sixteen instances) and the top `mlse_top` (eight SRAM banks, read crossbar and control). The specification is in `doc/specification.rst` and `doc/interface.rst`.

No layout exists yet, so there is no layout picture. The design is not signed off.

| Target | Requirement | Measured |
|---|---|---|
| Compute clock | 0.889 ns at SS | not yet placed |
| Throughput | 12 symbols a cycle | not yet simulated |
| Latency | at most 88 cycles | not yet simulated |
| Clock insertion and skew | 595 ps, 100 ps | no clock tree yet |
| Vt mix | SLVT at most 25%, RVT at least 35% | not yet measured |
| Scan | twelve chains a tile, at most 450 flops | chains not stitched |
| Static IR drop | 2% per rail | not yet measured |

State: the tile RTL, the ring and configuration logic, the top datapath RTL, the reference model and its vectors, the testbench and the first flow stages (synthesis and floorplan of the tile) exist. The top assembly `mlse_top` is not written yet, so the testbench has not run on the RTL, and no timing figure exists.

The installed `signoff` command is the project's sign-off tool and is needed to judge the design. The landing test is `make ci`, which regenerates the test vectors from the model and requires them to equal the committed ones.
