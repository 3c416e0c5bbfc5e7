.. ==============================================================
..  005_logic_signoff.rst   logic sign-off checks at both levels
.. ==============================================================

005 Logic sign-off at both levels
=================================

1 Runs
------

The logic checks (size, equiv, rtl, structure, crossings, sdc,
constrained, exceptions, corners and parasitics) and the gate-level
simulation were run on the routed partition and engine of record 004,
each level with its own output folder. Because the first fault below
stops most checks before they start, each level was run a second time
from a scratch copy of its final DEF in which only the clashing net names
were changed. Those copies lie under ``build/logic_scratch`` and are no
sign-off result.

The verdicts are listed below. "Copy" is the run on the renamed DEF,
for the engine with the crossing entries and the shift constraint of
sections 4 and 5.

===========  ===============  ===============  ===============  ===============
Check        knn_search       knn_search       knn_engine       knn_engine
             as built         copy             as built         copy
===========  ===============  ===============  ===============  ===============
size         pass             pass             pass             pass
structure    error            pass             error            pass
equiv        error            pass             error            pass
rtl          error            pass             error            error
crossings    error            pass             error            fail, 9 of 11
parasitics   fail, 89 nets    pass             fail, 124 nets   pass
corners      pass             pass             pass             pass
sdc          pass             pass             pass             pass
constrained  pass             pass             pass             pass
exceptions   pass             pass             pass             pass
gatesim      fail             fail             fail             not run
===========  ===============  ===============  ===============  ===============

2 Scan buffer names
-------------------

The scan stitch gives each scan enable buffer and each scan output buffer
the same name as the net it drives (``scan_en_tree_L_G`` and
``scan_out_buffer_N``). A Verilog module holds nets and instances in one
name space, so the netlist written from the final DEF cannot be read::

    final.v:143974: ERROR: Cannot add cell `\scan_en_tree_0_1' because a
    signal with the same name was already created

Every check that reads the final netlist stops there, and parasitics
reports the same nets as unannotated (89 in the partition, 124 in the
engine). The fix belongs in the scan stitch script, where the nets need a
name of their own, for example ``${name}_net`` at the two
``odb::dbNet_create`` calls beside ``dbInst_create``. Both levels must
then be laid out again from the stitch on.

3 Engine RTL read
-----------------

The rtl check at the engine stops on a memory that it cannot map::

    read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    Not mapping memory \u_dispatch.batch (write clock 1 is incompatible)

The batch buffer of ``dispatch`` is an unpacked array whose four entries
are written under four gated clocks, so it is read as one memory with
four write clocks. Declared packed (``logic [3:0][63:0] batch``), the
same RTL reads as plain registers and no memory is left. The register
names stay as they are. With that one change in a scratch copy of the
RTL, the rtl check passed 6 of 6 against the renamed engine DEF.

4 Crossings
-----------

The partition has one clock and no crossing. The engine's crossings are
listed in the logic settings as follows.

=====================================  ============  =================================
From                                   Scheme        Qualifier
=====================================  ============  =================================
``u_reg_bridge.request``               synchroniser  ``u_csr.u_req_sync``
``u_csr.access_ack``                   synchroniser  ``u_reg_bridge.u_ack_sync``
``u_reg_bridge.access_*``              qualified     perform, after the request sync
``u_csr.access_rdata``                 qualified     finish, after the acknowledge sync
``rst_core_n``, ``rst_reg_n`` (func)   reset         ``reset_sync`` stages
``rst_core_n``, ``rst_reg_n`` (shift)  other         test bypass of every synchronizer
=====================================  ============  =================================

Both synchronizers and both qualified groups pass. The two reset entries
fail in the functional mode::

    reset/rst_core_n: rst_core_n reaches u_csr.u_capture_gate.u_icg.ENA,
    which is no flip-flop ... and 677 more

Synthesis builds the test bypass of ``u_core_reset`` and ``u_reg_reset``
as one OA222 gate, (!test_mode | !rst) & (test_mode | hold) & (!rst |
hold), whose third term is redundant. With test_mode held at 0 the raw
reset still has a structural path through that term to every register
that the synchronized reset reaches. With that input of the two gates
moved to the hold net in a scratch copy, crossings passed 11 of 11, so
this is the only cause. The bypass must be built so that synthesis keeps
its form, for example from instantiated cells in ``reset_sync``
(INVx1 and AO22x1 for ``test_mode ? rst_in_n : hold2_n``).

No scan chain ends on a synchronizer's first stage. The last flops of
the engine's chains 0 to 7 are ``u_bcast_west.out_data[37]``,
``u_csr.access_rdata[18]``, ``[28]``, ``u_ingest.u_quantize.offset_y[7]``,
``u_csr.access_rdata[5]``, ``[4]``, ``u_bcast_east.out_data[37]`` and
``u_reg_bridge.access_wdata[9]``, and chains 8 to 39 end inside the
partitions, which hold no synchronizer.

5 Scan enable in the shift mode
-------------------------------

In the shift mode scan_en is timed on clk_core, so its paths to the scan
flops and clock gates of ``reg_bridge`` fell under the one-period
crossing bound. At SS it met that bound with 16 ps::

    scan_en -> u_reg_bridge.u_held_gate.u_icg/SE   max_delay 1.25 ns   slack 0.016

The shift constraints now give these paths one clk_reg period, the shift
cycle, by a ``set_max_delay`` from the port, which overrides the bound
for scan_en alone. The slack of that path became 8.77 ns. The ECO stage
of the layout reads the mode constraints, but its stamp does not list
them, so it is not redone by this change alone. A clk_reg input
delay with false paths for the other launch was tried first, and failed
constrained, because signoff then sees a crossing with no bound.

6 Gate-level simulation
-----------------------

The final netlists did not run at either level, for the reason of
section 2. From the renamed copy the partition's final netlist ran, with
the same results as its synthesized one. Two faults were found.

At the partition every run passes from seeds 1 and 2, and fails from
seed 3 and from all ones at 1 ns, on assertions in the engine's RTL::

    %Error: prefix_sum.sv:125: Assertion failed in knn_engine_tb.dut.u_build.u_prefix
    %Error: collect.sv:166: Assertion failed in knn_engine_tb.dut.u_collect

Every assertion is disabled by the synchronized reset, and from a random
start the plain flops of ``reset_sync`` show that reset as released
until two edges after the pin falls. The power-up state is then judged.
With the committed testbench and ``test_mode`` raised together with the
resets at power-up, and lowered while they are still low, the engine's
synthesized netlist passed the basic run from all four starts, because
the bypass puts the raw reset on every register from the first edge.

At the engine, every run of the testbench now in the work tree stops at
time 0::

    %Error-DIDNOTCONVERGE: tb/knn_engine_tb.sv:7: NBA region did not converge

The netlist has no combinational loop (structure passes, and the
simulator reports none). With the committed testbench the same netlist
runs past time 0, so the cause lies with the new interface-based
testbench. A debug build shows the interface members ``in_ready``,
``out_valid`` and ``reg_ack`` triggering again on every pass. It was not
narrowed further.

7 Not checked
-------------

The gate-level simulation of the engine's final netlist could not run,
and the scan chains were not shifted. No check was run on a layout built
with the fixes of sections 2 to 4.
