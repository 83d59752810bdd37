14: Input port registers clocked ahead of the mean
=================================================

Runs t6 (top, flow at c103865, the layout of the whole sign-off and of
release 1.0), e1, e2 and e3 (top, the same placement, with the clock plan
below). All three start from
the same placed database and the same routed slice (r15), at 8 threads.
Figures are the flow's own, from its extraction of the final database,
unless they are named as sign-off's.

Cause
-----

The top's input delays count from the register at the mean clock arrival,
at its early arrival, while an input port register captures at its own late
arrival. With 5% of derate on a latency of about 270 ps at FF and no credit
for the shared clock path, every input path asks for about 27 ps of hold
before any data delay, and the hold repair buffers each of them (run record
"Placement slack, slice port budgets and hold buffers at the top", hold
buffers). Sign-off's clocks check holds every register on a port path within
5% of the period of the mean, 37.0 ps at 740.7 ps, so the input port
registers may sit that far ahead of it.

The clock plan
--------------

``flow/port_skew.tcl`` runs in the clock tree stage, after the tree is built
and before the repairs behind it. It marks as input port registers those
with a data input in the fan-out of a ``hdr*``, ``rw*`` or ``pass_*`` input
(4,880 registers, 4,864 clock pins). Every other register clock pin, and the
clock pins of the four slices, move behind one delay buffer on their leaf
net: 8,144 pins behind 383 buffers, placed at the centre of the pins they
drive and kept from the repairs. The input port registers keep their place
in the tree, so they sit ahead of the mean by about 60% of the buffer's
delay, and the rest behind it by about 40%. Clock gates stay where they
are, and the registers behind them are split on the gate's own net in the
same way. The slices move with the spine's registers, so the slice pins'
paths out of the spine's port registers lose hold by the full delay; the
repairs see that.

e1 used ``BUFx4_ASAP7_75t_R``, e2 ``BUFx4_ASAP7_75t_SL``, each buffer
driving all the pins that move on its leaf net (up to 24). e3 is e2 with at
most 12 pins a buffer (below). The hold repairs, their margins and every
hold check are unchanged. e1 and e2 were built from the working tree just
before 115c3be, where the same fan-out walk stood inline and the settings
applied without the option; e3 was built from 4a0351d with ``make
PORT_SKEW=1``.

Port registers against the mean
-------------------------------

Clock arrival midway between early and late, against the mean over the
core clock's 12,630 registers (``scripts/ports/port_runs.sh``, which times
the final database in func at SS and FF, mbist at FF and shift at SS and FF
with ``scripts/ports/hold_buffers.tcl`` and sums up with
``scripts/ports/port_clocks.py``).

.. list-table::
   :header-rows: 1

   * - Registers
     - t6 at SS (ps)
     - e1 at SS (ps)
     - e2 at SS (ps)
     - e2 at FF (ps)
     - e3 at SS (ps)
     - e3 at FF (ps)
   * - input port registers (4,804)
     - -13.4 to +17.3
     - -47.3 to -18.2
     - -34.6 to -6.1
     - -19.8 to -0.1
     - -31.0 to -2.3
     - -17.5 to +1.9
   * - output port registers (3,416)
     - -11.3 to +10.8
     - +10.6 to +32.8
     - +1.9 to +22.4
     - -4.4 to +17.4
     - +0.5 to +20.0
     - -4.7 to +12.9
   * - both (60)
     - -5.8 to +8.6
     - -38.7 to -22.1
     - -27.1 to -11.5
     - -16.5 to -8.7
     - -22.5 to -5.0
     - -13.2 to -4.3
   * - mean over all
     - 393.5
     - 424.9
     - 412.1
     - 276.9
     - 408.7
     - 274.8

One R buffer moved the input port registers 52 ps from the others at SS,
which put them up to 47.3 ps ahead of the mean: past sign-off's 37.0 ps.
e1 is therefore not a candidate. The SL buffer moves them 34 ps apart, and
the farthest input port register sits 34.6 ps ahead of the mean at SS, 2.4
ps inside the window on the flow's extraction.

Hold buffers and cells
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - t6
     - e1
     - e2
     - e3
   * - hold buffers from the repair behind the tree
     - 13,426 (stopped at its buffer limit, 25.8 ps short)
     - 6,399
     - 8,699
     - 8,649
   * - hold buffers from the shift hold stage
     - 6,872
     - 7,623
     - 6,453
     - 8,755
   * - hold buffers after routing (func and shift)
     - 10
     - 50
     - 18
     - 4
   * - hold buffers in the final database
     - 20,308
     - 14,072
     - 15,170
     - 17,408
   * - input port to register
     - 11,885
     - 6,453
     - 7,277
     - 9,834
   * - input port or input register to register
     - 3,399
     - 1,274
     - 2,036
     - 2,102
   * - scan chains
     - 3,244
     - 4,164
     - 3,784
     - 3,582
   * - register to register (input register to register included)
     - 1,679
     - 1,838
     - 1,774
     - 1,781
   * - slice pin to register or back
     - 45
     - 260
     - 192
     - 37
   * - register to output port
     - 56
     - 83
     - 107
     - 72
   * - top cells, slices included
     - 77,222
     - 71,259
     - 72,274
     - 74,878

The classes are those of the earlier record: each hold buffer is sorted by
the startpoints behind it and the endpoints ahead of it. The input paths
lose 5,971 buffers in e2 (11,885 and 3,399 against 7,277 and 2,036), and
the scan chains, the slice pins, the output ports and the paths between
registers gain 833 between them, since those paths run from an input port
register to a later one. The
traced estimate in the earlier record (3,050 to 4,790 spared beyond the
repair's own surplus, for 38 to 41 ps) is of the same order as the 5,138
that e2 spares.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - t6
     - e2
     - e3
   * - flow, final: setup / hold (ps)
     - +11.3 / +9.1
     - +9.1 / +8.9
     - +10.1 / +8.5
   * - flat timing, func at SS: setup (ps)
     - +2.7
     - +11.3
     - +11.3
   * - flat timing, func at FF: hold (ps)
     - +8.9
     - +8.9
     - +8.5
   * - flat timing, shift at SS / FF: hold (ps)
     - +8.4 / +8.9
     - +8.8 / +4.5
     - +23.8 / +8.5

The worst setup path of t6 ran from a header input through five hold
buffers into a south port register; in e2 those buffers are gone and the
flat func setup rises by 8.6 ps. Flat timing passes every mode at SS and FF
on e2 (``make check-flat`` in e2's build).

Sign-off's slack and clocks on e2
---------------------------------

``signoff run --only clocks,slack`` on e2, in a folder of its own::

    PASS  slack        54 of 54 items passed, 2027 s
    FAIL  clocks       18 of 21 items passed, 5440 s
        fail slew/func/TT: 60.959 ps (at most 60),
          u_north2.out_payload[547]$_DFF_P_/CLK; 16 of 13000 pins over
        (the same in mbist and shift)
    figures: setup_slack_ns=0.009757 hold_slack_ns=0.002758

Setup is +9.8 ps at SS (t6: +2.6 ps) and hold +2.8 ps, in shift at FF
(t6: +6.4 ps). The window holds: sign-off puts the farthest core clock port
register, ``u_south3.skid_data[248]``, 35.8 ps ahead of the mean at SS, against
37.0 ps (24.9 ps at TT, 21.5 ps at FF). The clock pins behind one delay
buffer, up to 24 of them, reach 61.0 ps of slew at TT, against sign-off's
60 ps for this kit.

e3 splits the pins that move on a leaf net into groups of at most 12, each
behind its own buffer (726 buffers for the same 8,144 pins), halving each
group across its wider side.

Sign-off's slack and clocks on e3
---------------------------------

``signoff run --only clocks,slack`` on e3, in a folder of its own::

    PASS  slack        54 of 54 items passed, 1992 s
    PASS  clocks       21 of 21 items passed, 5594 s
    figures: setup_slack_ns=0.007774 hold_slack_ns=0.005826
    port_skew/func/SS/core_clk 0.032664 ns (at most 0.037035),
      u_south3.skid_data[248]$_DFF_P_/CLK at 0.3818, mean 0.4145
    slew/func/TT 41.846 ps (at most 60), u_north2.skid_data[573]$_DFF_P_/CLK

Setup is +7.8 ps at SS (t6: +2.6 ps) and hold +5.8 ps (t6: +6.4 ps). The
farthest port register sits 32.7 ps ahead of the mean at SS, and the worst
clock pin slew at TT is 41.8 ps.

What stands
-----------

e3 spares 2,900 of t6's 20,308 hold buffers and 2,344 of its cells, gains
5.2 ps of setup in sign-off's timing, and passes sign-off's slack and clocks
checks and flat timing in every mode. No whole sign-off has been run on it,
so it stays an option (``make PORT_SKEW=1``) and the release is built
without it. e2 spared more (5,138) with the same cell; a delay between e2's
and e3's, for example 16 pins a buffer or a stronger cell with 24, may keep
more of that within the slew limit, and was not tried.

The traced estimate on e3 also finds 6,568 to 8,835 hold buffers that
routed wires no longer need, by path arithmetic with the 8 ps margin: the
repairs behind the tree and in the shift hold stage choose them on
estimated wires. No stage removes them yet. The shift hold stage adds 8,755
buffers in e3 against 6,453 in e2; that difference was not analysed.
