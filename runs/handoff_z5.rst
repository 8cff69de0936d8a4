Hand-off trial on top Z5
========================

A trial of the release's hand-off steps on the best routed databases so
far, not a release: top Z5 (flow of cd90f0f, SIGNOFF OPEN in top sign-off
3) and the signed-off tile of tile rebuild 2. Run in the build folder at
587fa6a to 86be276 (flow files unchanged over those commits):
``make top-views`` (each corner's Liberty in an OpenROAD session of its
own, 79 s each), ``make handoff``, ``make vt-census`` and
``make handoff-check``.

Read-back (``scripts/handoff_readback``, one fresh session each; the lines
are the script's own from its logs under ``build/handoff/readback``)::

    readback: 16 instances of mlse_tile, every one linked to a LEF master and a slow Liberty cell
    readback: 8 instances of fakeregfile_64x64, every one linked to a LEF master and a slow Liberty cell
    readback: 1870034 instances of standard cells, every one linked to a LEF master and a slow Liberty cell
    readback: mlse_tile BLOCK 63.504 x 125.280 um, 352 signal pins in LEF and Liberty alike
    readback: mlse_top.func.sdc read against the netlist, 2 clocks
    readback: estimate: the bank has a typical Liberty only, so its arcs in this slow session are typical ones
    readback: PASS netlist:slow
    readback: 16 instances of mlse_tile, every one linked to a LEF master and a typical Liberty cell
    readback: 8 instances of fakeregfile_64x64, every one linked to a LEF master and a typical Liberty cell
    readback: 1870034 instances of standard cells, every one linked to a LEF master and a typical Liberty cell
    readback: mlse_tile BLOCK 63.504 x 125.280 um, 352 signal pins in LEF and Liberty alike
    readback: mlse_top.func.sdc read against the netlist, 2 clocks
    readback: estimate: the bank's Liberty (fakeregfile_64x64.lib) is the kit's typical model of a register file with no layout
    readback: PASS netlist:typical
    readback: 16 instances of mlse_tile, every one linked to a LEF master and a fast Liberty cell
    readback: 8 instances of fakeregfile_64x64, every one linked to a LEF master and a fast Liberty cell
    readback: 1870034 instances of standard cells, every one linked to a LEF master and a fast Liberty cell
    readback: mlse_tile BLOCK 63.504 x 125.280 um, 352 signal pins in LEF and Liberty alike
    readback: mlse_top.func.sdc read against the netlist, 2 clocks
    readback: estimate: the bank has a typical Liberty only, so its arcs in this fast session are typical ones
    readback: PASS netlist:fast
    readback: mlse_top BLOCK 613.872 x 335.070 um, 642 signal pins in LEF and Liberty alike
    readback: estimate: mlse_top_slow.lib was written with the banks' typical Liberty, so paths through a bank carry typical arcs
    readback: PASS top:slow
    readback: mlse_top BLOCK 613.872 x 335.070 um, 642 signal pins in LEF and Liberty alike
    readback: estimate: mlse_top_typical.lib times the banks by the kit's typical model of a register file with no layout
    readback: PASS top:typical
    readback: mlse_top BLOCK 613.872 x 335.070 um, 642 signal pins in LEF and Liberty alike
    readback: estimate: mlse_top_fast.lib was written with the banks' typical Liberty, so paths through a bank carry typical arcs
    readback: PASS top:fast

Every view set linked and passed; the sessions that rest on the bank's
typical-only Liberty say so in their own lines, and those figures are
estimates. The top's Liberty views carry the input driving cell of its SDC
(integration manual, Limits of the hand-off); the size of that error was not
measured.

Vt census (``make vt-census``, functional cells without fill, tap and decap
cells)::

    level,flavour,cells,cell_share_pct,area_um2,area_share_pct
    mlse_tile,RVT,33169,85.89,4413.045,87.58
    mlse_tile,LVT,4230,10.95,365.185,7.25
    mlse_tile,SLVT,1217,3.15,260.632,5.17
    mlse_tile,total,38616,100.00,5038.863,100.00
    level,flavour,cells,cell_share_pct,area_um2,area_share_pct
    mlse_top,RVT,28137,50.49,4053.430,52.97
    mlse_top,LVT,14153,25.40,1708.309,22.33
    mlse_top,SLVT,13440,24.12,1890.166,24.70
    mlse_top,total,55730,100.00,7651.905,100.00
    level,flavour,cells,cell_share_pct,area_um2,area_share_pct
    block,RVT,558841,82.97,74662.150,84.58
    block,LVT,81833,12.15,7551.269,8.55
    block,SLVT,32912,4.89,6060.278,6.87
    block,total,673586,100.00,88273.697,100.00

No Vt recovery stage has run on either level: the top misses setup by
415.8 ps at SS, so it has no slack to give back. Its mix (24.1% SLVT,
50.5% RVT) is inside the release mix, 0.9 points under the SLVT cap, with
its timing missed, so it is not yet the release's mix.

SHA-256 manifest of the hand-off folder (``make handoff``)::

    6d35aaeb810b3d8d58ab0183d5569de33d7f1fdc93ef1eb4f57ec83fa0b14eb5  mlse_tile/6_final.gds
    6d9cefdd1a0403262f847b40c7d67eb409de45c105f13661717bc9c45465c3a2  mlse_tile/6_final.spef
    215bc81625b115b0d909ca5bd6dac92f57652894e5656b3a8b678362ee2135e4  mlse_tile/6_final.v
    fe4ebaadffd690680faf50f3a22c6577b15b683e4fd475aebc54de4d06edfec6  mlse_tile/mlse_tile.func.sdc
    8a62afb0eda2e400c58990a6c74115f28b8d2a049adf282b9329c50d47e11a1f  mlse_tile/mlse_tile.lef
    53ad756618e1711104c20e6447e605dcd3c163c60cd5fa3b890ca59a5b5028ee  mlse_tile/mlse_tile.shift.sdc
    222e24b668e9e54f34c5ec54170a4432672d82c27290ab3fe76f6ca50a7fb698  mlse_tile/mlse_tile_fast.lib
    cbaf40dfd0253dc03697a94f513db0fcb20f0631adec426b2126058e19fbbb4c  mlse_tile/mlse_tile_slow.lib
    cf51ce9d6a994762ec58b452ad1d2aeb3ddf245ac47292a35d83ce62e5131586  mlse_tile/mlse_tile_typical.lib
    735924c389a1b0f2c36564e22e95c391edd84f885e43b1b2ce74cdbaaaf51c91  mlse_top/6_final.gds
    9a4cd95d00fb6cd4867fcbb5c6043b8ceaaad4a75966538f458d2e1eb1529757  mlse_top/6_final.spef
    fa0c5e693a6769788feec95ed6fa705665bffab3b2648d126ffee7e9728089dd  mlse_top/6_final.v
    587bfc7e96e061ee2e5988a6ff1c635b605820200cb44a579808eaa69e8ff767  mlse_top/mlse_top.func.sdc
    e1ec77863d6817c681a6cc48fec6f5999bb031e93ce98b8267ff2a2de902b1b0  mlse_top/mlse_top.lef
    0b68ba810f5143aefa8a75d922c0aeaea0515122e0e2da3575bed1494255fcd5  mlse_top/mlse_top.shift.sdc
    34cfd4e108e170bf68ec8661c2b43fae77be7b7b22c4c54c1ce2e366ab1bcb5b  mlse_top/mlse_top_fast.lib
    86e6098802890541ebfa31afe4a53eff1f8fab9ac6e9d57d28046512e3c9efc5  mlse_top/mlse_top_slow.lib
    71c12b024ca0fd89385638e6dc6be36624f0aca247a2b81f73e939170d7b4462  mlse_top/mlse_top_typical.lib
