Scan enable in shift mode and FF hold
=====================================

Two kinds of timing were checked by nothing before commit d969b13: the
``scan_en`` tree in shift mode, and FF hold as sign-off reads it. Both were
measured on run 3's final database (RTL of bc2c565), with sign-off's own SS
extraction, which ``flow/extract.tcl`` reproduces byte for byte apart from its
date line.

Scan enable
-----------

Both modes held ``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``),
so its tree to every SE pin and clock gate test enable was timed in no mode.
Shift mode now times it as a ``clk`` port with the shift budget of 4 ns each
way, and functional mode still holds it at 0. ``scan_en`` also drives the SE
pins of the ``ring_clk`` chain, and the common ``clk`` to ``ring_clk`` bound of
1176 ps would count the 4 ns outside the block against it. That crossing gets
one shift period instead (``set_max_delay -ignore_clock_latency 10000``), with
its hold cut like the other crossings'.

Holding SE at 1 had a second effect. The kit's clock gate passes no rising
edge in OpenSTA while SE is 1, so only the 1,719 ungated sinks were clocked in
the flow's shift timing. With SE free every register is timed: shift mode goes
from 5,478 to 25,176 setup endpoints.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` endpoints in shift (worst slack, ps)
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - 7,399 SE pins on ``clk``
     - +4,766.4
     - +81.9
     - +5,401.2
     - +42.4
   * - 479 clock gate test enables
     - +4,796.9
     - +280.1
     - +5,389.1
     - +125.9
   * - 106 SE pins on ``ring_clk``
     - +4,956.3
     - cut
     - +5,474.1
     - cut

Nothing on the tree needs repair. The flow's own sessions now time
``scan_en`` for hold and cut only its setup, which belongs to the 10 ns shift
period. Sign-off's timing groups, run with the new constraints on the same
database (``--only timing``), passed slack (36 of 36), constrained, exceptions
and sdc, and left clocks open only on the clock-pin slew items then pending.
Its record check shows the timed endpoints rise from 34,192 to 42,176, the
excepted endpoints from 404 to 722, and the longest ``set_max_delay`` from
5.776 to 15.776 ns.

FF hold
-------

With SS and FF loaded in one session, OpenSTA warned 28 times (STA-1111) on
the XOR, XNOR and half adder cells. The kit's FF file of the simple RVT cells
under the 211120 name is a link to its 250407 release, whose arcs differ from
the SS view's. Sign-off reads the same file at FF, one corner a session, so
the flow's Liberty lists already match sign-off's. The ECO now repairs hold at
FF in a session that reads FF alone.

.. list-table::
   :header-rows: 1

   * - Worst FF hold (ps)
     - Old ECO session, two corners, SDC before SPEF
     - Two corners, SPEF first
     - FF alone, SPEF first
     - Sign-off
   * - ``func``
     - +8.018
     - +6.458
     - +6.754
     - +6.754
   * - ``shift``, SE held at 1
     - +8.132
     - not run
     - -6.779
     - +6.754
   * - ``shift``, SE timed
     - not run
     - not run
     - +6.754
     - +6.754

The first FF-alone session read -7.509 ps in ``func``, 14 ps from sign-off.
The library was not the main cause. The old ECO read the SDC before the
extraction, so ``at_mean_arrival`` chose its reference register from
latencies without wires (``load_out_data[34]`` at 141.7 ps, where sign-off
takes ``u_assemble.g_queue[1].data[60]`` at 156.0 ps), and every port's hold
moved by the difference. With the extraction read first the FF session
chooses sign-off's register and agrees with it exactly. The library mismatch
itself is worth 0.3 ps at the worst FF endpoint. In shift with SE held, the
-6.779 ps came from the gated registers that the kit's view leaves unclocked
there; sign-off reads a copy of the view that times them.

Each ECO round is now four sessions: extraction, SS repair with the routed
clock balance (``eco.tcl``), FF hold repair (``eco_hold_fast.tcl``), and an SS
check of the result (``eco_slow_check.tcl``), which fails the stage if a hold
buffer sized at FF left SS setup negative. On run 3's routed database the
first round added 12 slew and 2 hold buffers at SS and 90 hold buffers at FF,
left +30.0 ps of SS setup and reached +8.0 ps of FF hold before routing. These
are figures with placement estimates on the new nets. The routed result of the
new round is in the run record "Scan, clock tree and routing".

Scan enable of the ring_clk chain
=================================

In ``shift`` mode ``scan_en`` was timed as a ``clk`` input only. Its paths to
the 106 SE pins of chain 16, whose flops are on ``ring_clk``, were a ``clk``
to ``ring_clk`` crossing, so the common crossing cut removed their hold check
and only a setup bound of one shift period remained. The integration notes
let ``scan_en`` change 0 ps after a ``clk`` edge and said nothing of
``ring_clk``, so a tester with both clocks in phase could change it at a
``ring_clk`` edge without any run having timed that hold.

The change (commit 2a4a4df) gives ``scan_en`` a minimum input delay of 0 ps on
``ring_clk`` as well. Those paths now have a hold check from the ``ring_clk``
edge, at every corner, and keep their setup bound. The integration notes,
section Scan, tell the tester to change ``scan_en`` from 0 to 4 ns after a
rising edge of each clock.

A first form (commit c894a3e) declared ``scan_en`` a full ``ring_clk`` input
and gave each clock's launch to the other clock's pins its own
``set_max_delay -from [get_clocks ...] -through [get_ports scan_en]``.
OpenSTA applied both, but sign-off's exception check found no path for
them in CI's early run::

    FAIL  exceptions   2 of 3 items passed, 78 s
            fail paths: 2 of 11 exceptions match no path in any mode: set_max_delay at constraints/ttag_shift.sdc:41, set_max_delay at constraints/ttag_shift.sdc:42

Run 17 at c894a3e was stopped during its first ECO round for that reason.
With a minimum delay alone on ``ring_clk``, no launch from ``ring_clk`` needs
a setup exception, and the one setup bound from the port stays as it was. The
early run then passed exceptions, constrained and sdc with 10 exceptions.

Check
-----

``make final-timing`` now follows ``scan_en`` through its buffers and
inverters in every ``shift`` session and fails when a pin it reaches has no
setup or no hold check. ``make final-timing-selftest`` puts the old hold cut
back in the FF session and must see the check fail on the 106 pins. On the
constraints of c3b4796 the check failed on this session's scan-stitched
database and on run 18's final database with its extraction::

    FF shift scan_en endpoints on ring_clk: 106, setup 5584.259766 ps, hold Inf ps
    FAIL scan_en at FF: 106 checks missing
        u_ring.shift_register[62]$_SDFFE_PP0P_/SE (ring_clk) has no hold check

Run 18
------

Run 18 (``make signoff`` at 2a4a4df, record "Whole sign-off", section
Run 18) gave these slacks for the pins that ``scan_en`` reaches in
``shift``. The flow's per-corner sessions on the final extraction
(``build/ttag/final/timing/scan_en_*.txt``) and sign-off's own endpoint
slacks (``timing/shift/*/sta.tsv`` of the 1000 MHz run) give the same
figures.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` endpoints in shift (worst slack, ps)
     - SS setup
     - SS hold
     - TT hold
     - FF setup
     - FF hold
   * - 8,112 SE pins and clock gate test enables on ``clk``
     - +4,948.2
     - +58.5
     - +34.1
     - +5,442.8
     - +20.8
   * - 106 SE pins on ``ring_clk`` (before: hold cut)
     - +5,175.5
     - +107.3
     - +68.5
     - +5,584.3
     - +48.2

The worst ``ring_clk`` hold path at FF runs from the port through the
port's ``BUFx2`` and one ``BUFx12f`` to the SE pin of
``u_ring.shift_register[62]``. No buffer was added. The layout does not
read the ``shift`` constraints, and every figure in ``runs/signoff.csv``
other than ``excepted_endpoints`` came out equal to run 16's. That figure
rose from 722 to 16,946 (by 2 x 8,112): the ``ring_clk`` launch of
``scan_en`` reaches the 8,112 ``clk`` pins, where the common ``ring_clk`` to
``clk`` bound and hold cut both cover it. Their hold from the ``clk`` launch
is still checked (+20.8 ps at FF).
