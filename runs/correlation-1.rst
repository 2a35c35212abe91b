Flow timing against the sign-off's
==================================

Run ``correlation-1``: one layout, route-8 trial 2 (release 3.1's design
and tree settings built with the corrected parasitics of ``ff0f504``),
timed by the flow and by the sign-off command
(``signoff run signoff/nzara_dil.toml --only parasitics,slack,clocks,electrical``
on the same DEF). The flow's side is ``make correlation
SIGNOFF_OUT=FOLDER``, which times each mode and corner in a session of its
own on the flow's SPEF (``scripts/timing_dump.tcl``) and compares clock pin
by clock pin and endpoint by endpoint with the sign-off's ``sta.tsv``
(``scripts/correlate.py``). The sign-off keeps one worst path per endpoint,
so a path group is compared at its endpoints. This is a calibration of the
flow: it only prints differences.

Before any change (release 3.1's layout and flow), the flow's extraction
carried 5.74 Mohm against the sign-off's 24.0 and 1,400 pF against 1,363 pF
nominal, and its clock report read the latest core register 0.17 ns early
(``parasitics-1``).

Parasitics
----------

The layout tool's own extraction, given the technology LEF's via
resistance, still differed from the sign-off's SPEF of release 3.1's layout
(nominal corner, ``scripts/spef_compare.py``):

.. list-table::
   :header-rows: 1

   * - Extraction
     - Capacitance
     - Resistance
     - Nets within 1% (C)
     - Nets within 1% (R)
   * - layout tool, default engine
     - +2.72%
     - -0.54%
     - 9.4%
     - 93.4%
   * - layout tool, older engines (three)
     - +0.76%
     - -0.22%
     - 22.7%
     - 95.4%
   * - open extractor, LEF via resistance
     - 0.00%
     - 0.00%
     - 100%
     - 100%

The flow therefore writes the final DEF and extracts it with the open
extractor (``flow/extract.tcl``), and every corner's SPEF is the nominal
one with the corner's capacitance scale in ``C_UNIT``. On trial 2 the
flow's three SPEF files equal the sign-off's of the same corner on every one
of 126,015 nets:

.. list-table::
   :header-rows: 1

   * - Corner
     - Capacitance, flow and sign-off
     - Resistance, flow and sign-off
     - Nets within 1%
   * - slow (x1.12)
     - 1,534.5 pF
     - 24,172 kohm
     - all
   * - typical
     - 1,370.1 pF
     - 24,172 kohm
     - all
   * - fast (x0.88)
     - 1,205.7 pF
     - 24,172 kohm
     - all

Clock arrivals
--------------

Every register's rising clock arrival without derate, against the
sign-off's ``sink`` lines (18,902 registers; the 24 macro clock pins are
not sink lines of the sign-off):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Within 10 ps
     - Largest difference
     - Latest core register, flow and sign-off
   * - func, slow
     - all
     - 1.2 ps
     - 2.875 ns, 2.875 ns
   * - func, fast
     - all
     - 1.1 ps
     - 1.252 ns, 1.252 ns
   * - shift, slow
     - all
     - 1.6 ps
     -
   * - shift, fast
     - all
     - 1.1 ps
     -

Endpoint slack
--------------

Worst path of every endpoint, flow less sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Endpoints
     - Within 25 ps
     - Mean
     - Worst slack, flow and sign-off
   * - func, slow, setup
     - 57,993
     - 85.9%
     - +4.4 ps
     - +0.289, +0.289 ns
   * - func, fast, hold
     - 57,989
     - 99.2%
     - -0.5 ps
     - +0.094, +0.094 ns
   * - shift, slow, setup
     - 38,386
     - 99.4%
     - -0.9 ps
     - +21.652, +21.766 ns
   * - shift, fast, hold
     - 38,386
     - 99.5%
     - -0.7 ps
     - +0.072, +0.085 ns

The endpoints that matter for closure agree closely. Of the 176 setup
endpoints that the sign-off puts within 0.5 ns of a miss, the flow reads
none more than 2.1 ps better; of the 14,881 hold endpoints within 0.2 ns,
none more than 1.7 ps better. These two figures are the residual that the
flow's margins start from (floorplan document, section Margins).

Residuals
---------

Four groups lie further apart. Each was followed along its paths:

.. list-table::
   :header-rows: 1

   * - Group
     - Difference
     - Cause
   * - Output ports, setup and hold (186)
     - flow 0.15 to 0.25 ns worse at slow, 0.07 to 0.11 ns at fast
     - A port delay counts from a reference register's clock arrival (the mean of the tree). The layout tool takes that arrival on the capture side (early for setup, late for hold, with reconvergence credit), the sign-off on the data side (late for setup, early for hold). With plain delays at those arrivals in the flow's session the ports agree within 1.6 ps
   * - Recovery (18,848), and the ``core_clk`` to ``half_clk`` recovery checks
     - flow 21 ps better at slow (36 at most), 5 ps at fast; removal agrees
     - Every reset passes a gate whose other input is ``test_mode``, held at 0 by case analysis. The layout tool gives the cells behind that constant no slew, the sign-off the real slews of the ``test_mode`` buffer tree (0.3 to 1.3 ns), which slow the gates on the reset path. With that slew set to the flow's in a sign-off-like session the group agrees within 2.8 ps
   * - ``half_clk`` to ``half_clk`` setup (1,370 endpoints fed by AXI inputs)
     - flow 73 ps worse at slow (146 at most), hold agrees
     - The sign-off gives these input paths reconvergence credit (0.082 ns) through the reference pin of their input delay, the layout tool none. With the credit off in the sign-off-like session the group agrees within 2.3 ps
   * - A few geometry and lane paths
     - flow up to 0.18 ns worse at slow, 0.15 ns worse on hold at fast
     - The layout tool adds a delay for inputs that switch together on multi-input cells, which the sign-off has not. Without it every register-to-register path agrees within 7 ps

The causes were found by reproducing single paths in a session set up as
the sign-off's timing is, which matched its ``sta.tsv`` to 0.1 ps on every
path tried, and then removing one difference at a time. Only the recovery
group reads better in the flow than in the sign-off; the least recovery
slack at the sign-off is 0.87 ns, so the flow keeps no margin for it. None
of these endpoints lies within 0.5 ns of a setup miss at the sign-off. The
flow keeps its reading in the other three groups, which is the more
pessimistic one, and no change was made to the constraints for them.

What was not compared: the typical corner's arrivals and endpoints (its
SPEF was), and the paths that the sign-off does not keep, since it keeps
one per endpoint.
