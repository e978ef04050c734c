Views 1: hand-off LEF and Liberty that a parent can use
=======================================================

Release 1.1 (a3843db) hands off a LEF written by the layout tool's abstract writer with every
routing layer obstructed over the whole die, so each signal pin (0.024 x 0.24 um on M4 or M5 at
the die edge) and each VDD and VSS strap on M9 lies inside an obstruction of its own layer. Its
Liberty views were written from the ``func`` constraints only, where ``scan_en`` is held at 0,
so a parent timed in scan shift or capture finds no arc on ``scan_en``. Release 1.2 mends both
from release 1.1's routed database, which does not change.

Failing run
-----------

``make check-parent`` (``flow/parent/``) builds a parent in the same kit, 20.16 um larger than
the block on every side, places the block from its LEF as a fixed macro, gives each of the 1,329
signal pins a port on its interface edge at the pin's coordinate, lays M9 straps on the block's
supply straps tied by M8 straps north and south of the block, routes every net globally and in
detail, and times the parent in ``func`` and ``shift`` at SS and FF from the block's Liberty and
the interface budgets counted from the view's clock insertion delay. Run at af0a5ce on release
1.1's views as released (``a3843db:views/eco1/``), with release 1.1's netlist for the list of pins
that need no arc::

    unreached pins: 1329
    open nets: 0
    router violations: 0
    unconnected supply pins: 94 of 94
    pins without arcs (func): 0
    pins without arcs (shift): 1 (scan_en), no shift view
    unconstrained endpoints (func): 0
    unconstrained endpoints (shift): 0
    check_parent: FAIL, unreached pins, unconnected supply pins, pins without arcs (shift)

with the first lines of each kind in the physical report::

    unreached: pin ahb_haddr[0] through an obstruction: M4 (279.120, 39.888, 299.304, 39.912)
    unreached: pin dfi_rddata[0] through an obstruction: M5 (92.448, 0.000, 92.472, 20.184)
    obstructed strap: VSS M9 (3.360, 2.151, 4.960, 117.999)
    unconnected supply: VSS M9 (23.520, 22.311, 25.120, 138.159)

and in the shift timing report::

    view fault: no shift view
    without arcs: scan_en input: no setup check, no hold check

The router reports no violation and no pin-access error on the old LEF: it leads each wire
through the obstruction onto the pin. The check therefore judges the geometry itself, and counts
a pin as unreached when the wire that reaches it overlaps an obstruction of its layer, grown by
the layer's minimum spacing. Such a wire would short to the block's own metal, which is what
the obstruction stands for. The parent's straps cannot be laid on a block strap that lies
within 1.0 um of an M9 obstruction, so all 94 supply straps stay unconnected.

``make check-lef`` with its new rules fails on the same LEF with the ECO's routed DEF::

    check_lef: FAULT ahb_haddr[0] on M4 lies within 0.072 um of the obstruction (0.000 0.000 258.984 120.150) um
    check_lef: FAIL, 1517 faults; 1329 signal pins (south 643, north 530, west 34, east 122), 0 of them clear of the obstructions, supply shapes on M9 VDD 47 VSS 47, free M9 columns 0: none, ...

Cause
-----

The writer's option that obstructs each occupied layer over the whole die also covers the pins
and the supply straps, and no later step cut them out. The Liberty views were only ever written
from one mode.

Fix
---

The LEF writer (``flow/scripts/abstract_lef.tcl``, sourced by ``flow/scripts/views.tcl``)
rewrites the obstructions of the routing layers from the database:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Obstruction
   * - M1 to M3, M6, M7
     - the whole die
   * - M4, M5
     - the die less each signal pin grown by 0.072 um, clipped to the die (159 and 1,176
       rectangles)
   * - M8
     - the whole die
   * - M9
     - 0 to 2.36 um and 256.96 to 258.984 um only, so the strap field is open

The clearance is the widest row of each layer's spacing table, not its minimum spacing,
because the obstruction beside a pin is a wide shape. In a scratch parent, keep-outs of the
minimum spacing (0.024 um) left two spacing violations at each of ten pins routed, and 0.072 um
left none. Beside the 1.6 um M9 straps the table asks for 1.0 um; columns that narrow between
the straps gave 188 spacing violations against the parent's straps, and the straps are only
1.0 and 1.2 um apart, so the whole field is left open. Nothing else fits between the straps at
that spacing, and doc/integration.rst (section Power) states that the parent lays only its own
straps there, on the block's (5.4 um pitch, VDD from x = 5.96 um, VSS from x = 3.36 um). The
writer stops without a view on a pin off its edge or its layer, any M9 shape that is not a
supply strap, or straps of uneven pitch or width. ``make check-lef`` gained the rules: every
signal and supply pin clear of the obstructions at its layer's spacing, every strap in a free
full-height M9 column and every free column holding a strap, M8 obstructed over the die.

``make views`` now also writes ``bracer_ecc_shift_ss.lib`` and ``bracer_ecc_shift_ff.lib`` from
the shift constraints without driving cells, one corner a session. ``make check-liberty``
compares all four views with the routed database in their own mode and corner. The model writer
drops clock exceptions, so ``scan_en``'s arcs to ``hclk`` are compared with the crossing
exceptions lifted (setup 698.65 ps in both at SS), and the integration notes tell the parent to
apply them.

Result
------

The same checks on release 1.2's views (``views/eco1/``, written from release 1.1's database at
225ba8a):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1 views
     - Release 1.2 views
   * - Unreached pins
     - 1,329
     - 0
   * - Open nets
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Unconnected supply pins
     - 94 of 94
     - 0 of 94
   * - Pins without arcs, ``func``
     - 0
     - 0
   * - Pins without arcs, ``shift``
     - 1 (``scan_en``), no shift view
     - 0
   * - Unconstrained endpoints, ``func`` / ``shift``
     - 0 / 0
     - 0 / 0
   * - Largest Liberty gap, ``func`` (SS / FF)
     - 1.16 / 0.68 ps
     - 1.16 / 0.68 ps
   * - Largest Liberty gap, ``shift`` (SS / FF)
     - no view
     - 1.16 / 0.68 ps
   * - ``make check-lef``
     - FAIL, 1,517 faults
     - PASS, 1,329 pins clear, one free M9 column with 47 VDD and 47 VSS straps
   * - Parent check
     - FAIL
     - PASS, in 6 s

The 24 pins that need no arc in ``func`` and the 23 in ``shift`` (``flow/parent/untimed_pins.txt``:
``scan_en`` held at 0 in ``func``, ``ahb_hresp`` tied, 22 AHB inputs without load) agree with
the hand-off netlist. Release 1.0's layout gets the same views from the same writers
(``views/``), and its parent check passes too.

Parent slacks against the block's own port margins (doc/integration.rst), setup at SS and hold
at FF, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup: block / parent
     - Hold: block / parent
   * - DFI read data
     - 167.2 / 175.7
     - 16.1 / 20.3
   * - ``lk_valid``, ``lk_data``
     - 43.2 / 50.7
     - 21.5 / 26.4
   * - ``lk_ready``
     - 108.6 / 91.0
     - 84.1 / 83.0
   * - read return
     - 251.7 / 249.1
     - 24.4 / 27.7
   * - AHB in
     - 752.4 / 757.1
     - 13.5 / 12.7

Input setup comes out 4.6 to 8.5 ps better in the parent, whose ports have no driving cell,
while the block's constraints drive each input through a BUFx4, and input hold moves by -0.8 to
+6.5 ps. Output setup comes out 2.6 to 17.6 ps worse (``lk_ready``), because the parent takes
the early clock arrival as the late insertion times 0.95/1.05, which is earlier than the block's
reference register. The parent's 20 um wires add 1 to 2 ps. In ``shift`` the parent gives ``scan_en`` 4,727.2 ps of setup at SS.

Sign-off
--------

``make signoff`` from a clean checkout of 225ba8a (empty ``HOME``, ``JOBS=6``) rebuilt release
1.0's layout and the ECO's, wrote every view, ran every own check, view check and parent check
on both, and took 62 minutes::

    check_parent: PASS
    SIGNOFF PASS bracer_ecc: 30 passed; not applicable: frozen, antenna, levels, faults
    check_parent: PASS
    SIGNOFF PASS bracer_ecc_eco1: 31 passed; not applicable: antenna, levels, faults

``rebuilt`` passed 5 of 5 in each configuration: the committed LEF and four Liberty views equal
the ones rebuilt from each layout. ``make handoff`` gathered both layouts' views with the parent
check's summary. ``signoff run signoff/bracer_ecc_eco1.toml --release`` on that build
gave ``SIGNOFF PASS bracer_ecc_eco1: 31 passed`` in 22 minutes.

Not checked
-----------

The parent holds no logic, so the check shows only that each pin and strap can be reached and
that every timed pin has its arcs. The router's own rules and the obstruction overlap are the
only layout rules applied; the parent's IR drop is not analysed. End-of-line and corner rules
of the technology LEF's LEF58 properties are not read by ``make check-lef``. The clock-pin arcs
of the views (insertion delay, pulse width) are checked for presence, not value, and figures
are compared at zero input transition. CI runs the parent check on the committed views without
the netlist, which is not committed, so there the list of pins without arcs is not checked
against it.
