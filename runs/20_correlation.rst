20: Flow timing against sign-off's
==================================

Run record "Whole sign-off with the slice budgets from the routed top" left
two gaps between the flow's timing and sign-off's: the spine's repeaters on
the ``rw_data[109]`` wire, loaded 1.2 to 2.6 fF more in sign-off, and a
shift hold path whose input delay counts from another reference register.
This record traces both on the layouts of that sign-off (t12's slice, t12c's
top), fixes the first in the flow, and compares the two timers endpoint by
endpoint.

The comparison
--------------

``make correlate SIGNOFF_DIR=DIR`` times each level's final database once for
each mode and corner, with that corner's views alone, on the flow's own
parasitics (``flow/correlate.tcl``). It then takes the 100 worst setup and
the 100 worst hold endpoints of each mode and corner by sign-off's slack, and
writes both slacks and their difference (``scripts/correlate.py``, tables in
``build/correlate``). A difference within 5 ps counts as agreement. The join
fails on a line or an endpoint that it cannot read (``make
correlate-broken``).

Extraction of the spine's wires
-------------------------------

Both sides read the same rules file and the same DEF, yet the four nets
differ. The wire load of each net, from the two SPEF files:

.. list-table:: Wire capacitance in fF (pin loads not counted)
   :header-rows: 1

   * - Net (driver)
     - Flow
     - Sign-off
   * - ``net8993`` (``rebuffer8993``)
     - 6.49
     - 7.70
   * - ``net8995`` (``rebuffer8995``)
     - 6.73
     - 9.33
   * - ``net24095`` (``rebuffer24095``)
     - 7.07
     - 8.66
   * - ``net26264`` (``rebuffer26264``)
     - 10.76
     - 10.16

``net8995`` is a lone M7 run of 60.5 um at x = 149.5 um over the spine's
cells. It has no neighbour on M7, and beneath it lie only an M5 wire for
9.5 um, an M3 wire for 7.8 um and short crossings. The M8 straps (1.6 um
every 5 um) cover 32% of it and the M6 straps 10%. No other setting of the
router's extraction moved it by more than 0.05 fF: coupling reach and
threshold, the older engine versions, ``-exact``, the kit's via
resistances, the process model and the cover of blocks. The two extractors
part on the metal below:

.. list-table:: ``net8995`` in fF, by context depth and with straps removed
   :header-rows: 1

   * - Case
     - Router
     - OpenROAD
   * - context depth 0
     - 5.16
     - 5.11
   * - context depth 1
     - 6.46
     - 5.55
   * - context depth 5 (default)
     - 6.73
     - 9.33
   * - without the M8 straps
     - 5.93
     - 8.47
   * - without the M6 straps
     - 6.49
     - 9.51

The router's value hardly grows past a context depth of two layers.
OpenROAD's grows from 5.55 fF at one layer to 9.33 fF at five (down to M2),
near its "M7 over M6 under M8" table for the whole run (0.152 fF/um), and
that gives the extra 1.2 to 2.6 fF. On the slice the same engines part the
other way: sign-off's extraction gives the nets 7.7% less capacitance at the
median, and between 2.6% and 15.6% less for four nets in five. That cost the
slice's register paths 8.3 ps of setup at SS at the median and up to 14.0 ps
in the flow's timing.

Fix. ``flow/parasitics.tcl`` writes the layout's DEF and LEF and extracts it
in OpenROAD (``flow/extract.tcl``), with the kit's via resistances on the cut
layers and the rules' one process model, as sign-off does. ``finish.tcl``
uses it for ``final.spef``, which the timing views, flat timing and hand-off
read. On both levels of the sign-off's layouts the SPEF is then sign-off's
net for net (slice 118.12 pF, top 286.03 pF in all).

The reference register
----------------------

The helper picks the register whose mid arrival, midway between early and
late, is nearest each corner's mean, by the largest gap over the corners
loaded. Hold then launches at that register's early arrival and output setup
closes at its late arrival, and registers of the same mid arrival differ
there by a few ps. In shift, a register of the bus tree behind the nine scan
delay buffers can sit on the SS mean and 57 ps early at FF.

.. list-table:: Registers picked on the flow's own extraction before the fix, arrival less each corner's mean (ps)
   :header-rows: 1

   * - Level, mode and clock
     - SS session
     - FF session
     - Session with both corners
     - Sign-off SS, FF
   * - slice, every mode
     - ``u_out_queue.g_slot[3].slot_q[215]``, 0.00
     - ``g_group[4].u_collar.read_data[73]``, 0.00
     - ``g_group[4].tag_q[35]``, -0.18 and +0.20
     - ``g_entry[11].prefix_q[28]`` (+0.29), ``g_group[1].u_collar.read_data[24]`` (+0.44)
   * - top, func and mbist, ``core_clk``
     - ``u_feed2.bist_write``, +0.01
     - ``u_engine.entry[133]``, 0.00
     - ``u_feed2.bist_write``, +0.01 and -0.08
     - ``u_pass.middle[282]`` (-3.54), ``u_pass.pass_out[30]`` (-0.68)
   * - top, func and mbist, ``hclk``
     - ``u_ahb.command[9]``, 0.00
     - ``u_ahb.stage[73]``, 0.00
     - ``u_ahb.hrdata[18]``, -0.01 and +0.01
     - ``u_ahb.stage[41]`` (+0.03), ``u_ahb.stage[65]`` (+0.15)
   * - top, shift, ``scan_clk``
     - ``u_ahb.stage[14]``, 0.00 (-56.95 at FF)
     - ``u_pass.middle[267]``, 0.00
     - ``u_feed0.tbl_data[10]``, -0.93 and +1.09
     - ``u_pass.middle[430]`` (-1.86), ``u_pass.pass_out[401]`` (-0.74)

The shift hold path ``scan_in[59]`` to ``u_ahb.mbist_fail[5]/SI`` read
+45.9 ps at SS in the flow's own SS session and +30.7 ps in sign-off. Of the
15.2 ps, the launch takes 15.0 (12.4 because the same register
``u_pass.middle[430]`` arrives 12.4 ps later on the router's extraction, 2.6
from the other register), the data path 7.4, and the capture clock gives
7.1 back. A session with both corners,
as every repair stage has, launched 1.2 ps (SS) and 1.8 ps (FF) later than
sign-off's registers, on the same extraction.

With OpenROAD's extraction, each one-corner session picks either sign-off's
register or one tied with it (``u_pass.middle[263]`` against ``[282]``:
early arrivals 445.963 and 445.949 ps). A session with both corners picks
``u_feed0.tbl_data[10]`` in shift, 1.2 ps later at FF than sign-off's
register, and ``u_pass.middle[311]`` in func, 0.3 ps later.

Shift hold repair with the fast corner alone, so that the stage would pick
as sign-off's FF session, was tried and backed out. At placement it found
3,994 endpoints under margin (worst -27.6 ps) against 3,544 (-17.9 ps) and
put in 3,572 hold buffers against 3,151, and the routed slice stood at -87.4 ps of setup after its repair, against
-6.0 ps. The timing sessions of the finished levels load one corner each
(``make correlate``, flat timing, the timing views); the repair stages keep
both.

Joint inputs
------------

With equal parasitics, five AHB read registers still read 5 to 11 ps worse
in the flow in shift. The router times a gate whose inputs carry one signal
as switching together (``u_ahb._1062_``, an AO332, 60.2 ps against 54.0).
The correlation sessions turn that off through the sign-off timing hook in
``tools/``.

Results
-------

.. list-table:: Endpoints within 5 ps of sign-off, of the 100 worst in each check, on the layouts of the 3372ccf sign-off
   :header-rows: 1

   * - Level, mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - slice, func and mbist, SS
     - 23, 22
     - 97
     - 100
     - 100
   * - slice, func and mbist, FF
     - 26
     - 26
     - 92
     - 100
   * - slice, shift, SS
     - 70
     - 100
     - 100
     - 100
   * - slice, shift, FF
     - 96
     - 100
     - 94
     - 100
   * - top, func and mbist, SS
     - 96
     - 100
     - 100
     - 100
   * - top, func and mbist, FF
     - 100
     - 100
     - 100
     - 100
   * - top, shift, SS
     - 3
     - 98
     - 87
     - 100
   * - top, shift, FF
     - 19
     - 100
     - 100
     - 100
   * - slice, all
     - 841 of 1,200 (70.1%)
     - 1,046 (87.2%)
     -
     -
   * - top, all
     - 1,001 of 1,200 (83.4%)
     - 1,198 (99.8%)
     -
     -

Worst slack, flow against sign-off after the fix: slice setup -16.6 against
+9.4 ps, hold +1.9 against +2.0 ps; top setup +5.2 against +4.9 ps, hold +2.3
against +2.3 ps. The ``rw_data[109]`` path reads +76.2 ps in both (flow
+94.0 before). Flat timing on these layouts moved from +6.4 ps of setup and
+2.3 ps of hold to +8.7 ps and +1.9 ps. OpenROAD's SPEF leaves out the
unconnected input ``ahb_htrans[0]``, which flat timing then lists as its one
driver without parasitics (five are allowed).

Every endpoint that still parts by more than 5 ps is an output port's setup:
154 at the slice and ``scan_out[54]``, ``scan_out[57]`` at the top. The
router counts an output delay from the reference register's early clock
arrival with reconvergence credit, sign-off from its late arrival without.
At ``rw_data[693]`` the required time is 396.8 ps against 423.8: the
register's late less early arrival (33.9 ps) less the credit (6.9 ps). The
slice's outputs read up to 27.4 ps worse than sign-off at SS and 17.2 ps at
FF. No setting of the router was found that changes it, so the flow keeps
that margin on the slice's outputs.

Rebuild and what is open
------------------------

``make THREADS=4 slice-finish`` rebuilt the slice to the same layout
(sign-off's slack run on it, ``--only slack``: +9.4 ps setup, +2.0 ps hold,
its SPEF identical to that of the 3372ccf sign-off). The new SPEF changes the
slice's timing views, so ``make THREADS=4 top-finish`` rebuilt the top from
its floorplan. The repair on routed wires reached +11.2 ps of setup and
+12.0 ps of hold in the router's timing, with no router marker, and then the
listed ECO stopped on a name that no longer fits::

    Error: eco_list.tcl, 61 eco list: rebuffer24095 (BUFx2_ASAP7_75t_SL) has no faster flavour

Finished by hand without the listed ECO, the rebuilt top reads +5.7 ps of
setup (func, SS) and +10.8 ps of hold (shift, FF) in the sessions of ``make
correlate``, and flat timing with the slice gives +8.7 ps and +1.9 ps. The
three paths of the list read +127.0 ps (``rw_data[109]``), +23.4 ps
(``rw_data[93]``) and +22.3 ps (``mbist_fail[5]`` scan input, shift hold at
SS), so the rebuilt top may need no listed ECO at all.
``flow/top/eco.txt`` has to be written again, or emptied, from a sign-off of
the rebuilt top, which was not run here. The ECO stages (``flow/eco_slew.tcl``,
``flow/eco_unhold.tcl``) and the repairs on routed wires still judge slack on
the router's own extraction.
