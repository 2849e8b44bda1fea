P3: first clock tree, route and sign-off of the tile
====================================================

The tile was taken from placement to GDS with ``make tile-gds tile-views``, on
commit 4c4bf70 with the new clock-tree, routing and fill settings, and then
through one whole ``signoff run signoff/pec_tile.toml``.

Flow changes
------------

- The local reset register (``local_rst_n``) stays a plain flip-flop outside
  the chains, because its output drives the reset pins of every other
  register: shifting through it would pulse the tile's resets. The four
  chains hold the other 1,815 flip-flops, 454, 454, 454 and 453 long.
- The flow reads ``constraints/pec_tile/flow.sdc``, the functional
  constraints with ``scan_en`` free, so that placement buffers ``scan_en`` and
  hold repair sees the shift paths.
- Clock tree at 8 sinks a cluster, with the port budgets read again against
  the built tree before setup and hold repair at both corners.
- Tracks on the cells' grid (0.48 by 0.42 um), global-route adjustments of
  0.65 on Metal2 and 0.15 on Metal3 and Metal4, antenna repair, plain fill.

Global route overflowed on 779 tracks at first and on none after five extra
iterations. Detailed route ended with no violation after three passes, and
antenna repair added 11 diodes in all. Floorplan to global route took 25 s and
detailed route to GDS 13 s on four threads.

A first timing report of the routed tile read about 0.25 ns less insertion
delay than sign-off did: the extraction was never read into the timer. The
report and the view scripts now write the extraction as SPEF and read it
back, with the capacitance scaled by 1.12 at slow and 0.88 at fast as
sign-off does, and then agree with sign-off to within 20 ps.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          8 of 8 items passed
    PASS  drc          3 of 3 items passed
    ERROR bench        0 of 1 items passed, 1 s
            error run: the bench does not build: %Error-MODMISSING: rtl/pec_sram_2p256x32.sv:14:3:
            Cannot find file containing module: 'RM_IHPSG13_2P_256x32_c2_bm_bist'

Every layout, timing and deck check passed. The tile is tested where it
stands in the cluster's testbench, which holds the SRAMs, and the tile's
configuration did not name them, so bench, coverage, mutants, gatesim, power
and ir could not run. The three SRAMs were added as ``[[macro]]`` entries and
those groups run again on their own: bench, power and ir passed, while
coverage, mutants and gatesim failed on the testbench and the RTL (see run
P4).

================================ ============== ==============
Figure (sign-off)                P2 (placed)    P3 (routed)
================================ ============== ==============
Setup slack, slow                +0.14 ns       +0.026 ns
Hold slack, fast                 n/a            +0.056 ns
Clock arrival, slow and fast     ideal          1.014, 0.438 ns
Skew at port registers           n/a            0.071 ns
Cells                            12,945         13,933
Cell area                        210,768 um2    223,857 um2 (54.2%)
DRC, LVS                         not run        clean, clean
IR drop                          not run        0.07%
================================ ============== ==============

The ``scan_en`` tree held 773 buffers and inverters for 1,879 scan enables,
because repair held ``scan_en`` to the 1.5 ns of a functional port.
