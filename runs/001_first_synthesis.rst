.. ==============================================================
.. 001_first_synthesis.rst   first synthesis and the lane count
.. ==============================================================

001 First synthesis and the lane count
======================================

The first synthesis of both levels ran on the complete RTL at 1.25 ns,
slow corner, RVT and LVT cells only. The lane count was then chosen from
the partition's instance count, which the specification puts at about
27,000.

The instances below were counted as cell references in each netlist
(standard cells and macros). The LANES = 3 and 5 netlists were made in a
scratch folder from the same RTL with the top's LANES parameter changed,
with the same libraries and constraints.

=========  ==========  ==================================
LANES      Instances   Distance from 27,000
=========  ==========  ==================================
3          19,340      7,660
4          25,241      1,759
5          29,803      2,803
=========  ==========  ==================================

LANES stays at 4. The engine's own logic came to 8,316 instances, against
an estimate of 18,000, because the build and collect units need no wide
arithmetic. No logic was added to approach the estimate.

Synthesis reported the partition met at 1.25 ns with 16 ps to spare and
the engine with 8 ps. The Vt mix was 80.7% RVT in the partition and 98.9%
RVT in the engine, with no SLVT instance. Both netlists were proved equal
to the RTL.

Not run: no LANES variant other than 4 was placed.
