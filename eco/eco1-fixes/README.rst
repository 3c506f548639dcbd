Functional fixes staged for release 1.1
=======================================

Six faults of the ECO 1 RTL on legal input at the pins, and one of the top
bench, are fixed here (design review, section Functional fixes of release 1.1,
rows X1 to X7). The fixes are not laid out: no layout of ECO 1 holds them, and
``make eco1-src``, the ECO flow, ``make signoff`` and CI do not read this
folder. ECO 1 as laid out and signed off is ``eco/eco1``.

Files
-----

``10-top-rtl.patch``
    The top's RTL patch of ECO 1 with the fixes, from release 1.0's RTL. It
    takes the place of ``eco/eco1/10-top-rtl.patch``.
``50-top-tb-fixes.patch``
    The bench patch of the fixes, applied after ``eco/eco1/40-arbiter-tb.patch``:
    the steps that drive each fault at the pins (``tb/eco1_order_steps.svh`` at
    the end of run ``cache_order``, ``tb/eco1_reset_steps.svh`` in runs
    ``reset_apb`` and ``reset_core``), a ready hold in the AXI memory model, and
    the ``presetn`` accounting of row X7.
``docs.patch``
    The interface document, specification, top functional constraints and
    ECO configuration of the top as they read with the fixes laid out.
``flow.patch``
    The ECO flow as it stood after the layout trials (runs record 24): a
    density limit on the legalization of new cells (``flow/eco/eco_density.tcl``),
    a repair that may size the start's logic, and a plan that removes a gate
    reading an unbuffered input port once nothing reads it.

Checks
------

``make eco1-fixes-bench``
    builds the bench from ECO 1's patches with the two patches above and runs
    all twelve runs; every run must pass.
``make eco1-fixes-bench-bad``
    runs the staged bench on ECO 1's own RTL; it must fail in ``cache_order``,
    ``reset_apb`` and ``reset_core`` alone, each with the message of its fault.

Why not laid out
----------------

The logical patch of the top with the fixes adds about 4,500 cells and removes
about 3,800 on the routed 1.0 database (ECO 1 alone: 2,731 and 2,992). Nearly
all of them fall into the 26 um strip between the partitions and the SRAM row,
where the lookup pipeline, the miss unit and the command router sit. Every
placement and repair tried left that strip over its routing capacity
(global-route hot spots of 229 to 352% near x 115 um, y 200 um) and the repair
before routing 320 ps or more short of the period, where ECO 1 alone is
17.9 ps short at the same stage and routes clean. A layout of the fixes needs
room in that strip: a placement step that may move the start's logic there,
not only place new cells in its gaps. Runs record 24 gives each trial.
