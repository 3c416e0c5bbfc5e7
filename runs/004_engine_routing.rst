.. ==============================================================
.. 004_engine_routing.rst   engine clock balance and routing
.. ==============================================================

004 Engine clock balance and routing
====================================

The engine was placed and routed against the timing views of the routed
partition.

=====  =====================  =========================  ==========  =====
Run    Stage reached          WNS                        Hold        DRC
=====  =====================  =========================  ==========  =====
1      7_cts, stopped         -77 ps, TNS -0.61 ns       n/a         n/a
2      10_finish              +62 ps flow, +89 ps        +4.5 ps     0
                              func SS, +16 ps shift SS   shift FF
=====  =====================  =========================  ==========  =====

Run 1 failed on three causes: the partitions' scan_out paths through weak
BUFx3 outputs, 164 ps of clock slew at the far partitions' pins, and the
partitions' registers 30 to 85 ps behind the engine's, because the
placement estimate had put the far partitions' clocks 45 ps late.

Fixes. The tree is balanced and repaired on a first global route. Delay
buffers are added ahead of the nearer partitions' clock pins and at the
roots of the engine's register trees until the means meet. Clock wires
are estimated on M6 at the engine, where the long clock wires cross the
partitions. The partitions' outputs got BUFx12f drivers (003).

In run 2 the shift mode missed by 49 ps on 20 endpoints, from scan_en to
the scan enable pins of the clk_reg flops, which the one-period crossing
bound covers. The ECO stage repaired them (+16 ps, 62 cells changed).

Sign-off's clocks check at the engine reads 351 ps of insertion, 18 ps of
skew over the engine's registers and 12 ps between port registers and the
mean. Partition pins sit 121 to 153 ps after the port, and their registers
8 to 14 ps from the engine's mean.

Open after run 2: drc fails on M4.W.3 (1,361 markers, a power-grid via on
the SRAM supply pins) and M7.W.2 (5 markers, M7 strips of the M6 to M8
stack).
