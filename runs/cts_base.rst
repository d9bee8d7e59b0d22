First clock tree (not finished)
===============================

The clock tree step was run once on the placed database of the run ``base``
(commit ``af8b51c``), by ``do-4_1_cts`` of ORFS so that synthesis was not
repeated on the newer RTL. The tree builder found eleven clock nets
(``clk_core`` with 29 macro and 2,872 register sinks, four gated branch
clocks of 1,445 sinks each, the four lane clocks behind their muxes with 208
sinks each, and the register clock with 80) and built them in 33 s.

``flow/scripts/post_cts.tcl`` then read the functional SDC again with
``::clock_tree_built`` set, so that the port delays count from the mean
clock arrival, and reported before repair::

    tns max -540.30
    wns max -2.34
    [INFO RSZ-0094] Found 711 endpoints with setup violations.

``repair_timing`` had brought the worst slack to -1.450 ns, at
``u_pass_core/u_branch_0/u_sic_equalizer/product_iq[27]``, after 2,940
iterations and 15 min 39 s (3.7 GB), when the process was ended by signal 15
from outside the flow. Hold repair, detailed placement after repair and the
clock latency and skew figures were therefore not reached. The RTL of this
run is older than the one that placed at -0.035 ns (``runs/place_base.rst``),
so the step must be repeated on the current RTL.
