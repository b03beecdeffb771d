023 The top's ECO around run 60's slice, its sign-off and flat timing (run 61)
==============================================================================

Run 61's routed top (record 022) through the committed ECO on run 60's timing views, the
final stage, the whole sign-off and flat timing over both levels, and the trace of the
flat setup misses before and after the ECO. The ECO made the top worse: its whole
reroute laid a few hundred nets in long detours round the channels' crossing.

Why flat setup missed by 405.7 ps before the ECO
------------------------------------------------

The worst path of the first flat read (record 022) split at each cell's input pin
(``report_checks -fields input_pin`` in a scratch copy of ``scripts/flat_timing.tcl`` on
the same netlists, parasitics and constraints)::

   943.5 v crossing_97535310/A (BUFx12f)
   994.9 v crossing_97535310/Y                 69.9 fF
  1322.8 v u_slice_1/hold11995/A (HB4xp67)     slew 990.3 ps, wire 327.9 ps
  1738.9 v u_slice_1/hold11995/Y               416.1 ps at that slew

The crossing net's top part holds 68.8 fF and 7.67 kOhm in the extraction, one segment of
5.88 kOhm. In run 61's routed database (path points read with ``odb::dbWireDecoder`` in a
scratch script) it climbs from the buffer at (140.0, 359.2) um on M3 and M5 to y = 390.5
um, above the north slices (their top edge is at 386.2 um), runs east on M2 for 198.0 um
through the standard-cell rows north of the block, and comes down on M5 in the channel
between the slice columns (x = 346.8 um) to the pin at (355.8, 357.5) um. It goes round
the inner north slice instead of over it on M6, the one horizontal signal layer above the
slices (the slice's abstract obstructs M1 to M5, and the top routes up to M7). The
resistance-aware global route lifted run 59's two traced nets, not this one; the second
worst path's net, ``crossing_716_net35050``, has 212.4 um on M2 and 63.3 um on M3.

The slice's timing view gives each input a scalar setup and hold constraint, not a table
over the input's slew (``pack_slice_slow.lib``, ``cfg_ret_vectors[8]``: setup -41.2 ps
rising and -20.0 ps falling). The top's sign-off on the views therefore counts the wire
up to the pin but not the extra delay of the slice's first cell at a slow slope (416 ps
for an HB4xp67 at 990 ps). On the views such a net shows up in the electrical item (slew
at the pin) and only partly in slack. The crossing nets are ``dont_touch`` from the
placement stage on (``resize_prepare.tcl``), so the ECO's slew repair does not buffer
them.

The ECO
-------

``make NUM_CORES=8 top-eco`` with the routed database held (``-o``), on run 60's views,
started at 17:32. From the log (``eco before`` and ``eco after`` are the script's own
reports; their setup line is wrong, see below)::

  eco before: hold -25.63 ps at fast (ret_data_pin[18]$_DFF_P_/D), 25 endpoints under 6 ps
  eco before: 690 pins over their slew limit, 0 over their capacitance limit
  [INFO RSZ-0034] Found 564 slew violations.
  [INFO RSZ-0038] Inserted 511 buffers in 484 nets.
  setup repair: WNS -88.1 ps (snd0_data[237]) at its start, +5.2 ps at its end, 142 cells resized (133 Vt swaps)
  [INFO RSZ-0032] Inserted 22 hold buffers.
  hold buffers: 7 delay cells added at endpoints that hold repair left short
  eco: 540 cells added, 331 resized
  eco: wires of 66499 nets removed
  eco after: hold 2.69 ps at fast (ret_data_pin[284]$_DFF_P_/D), 25 endpoints under 6 ps
  eco after: 142 pins over their slew limit, 1 over their capacitance limit

The whole top was routed again from the guides of the incremental global route: clean
after nine passes (27,551, 4,158, 2,276, 189, 116, 3, 2, 2, 0), 2 h 46 min 43 s, peak
27.6 GB; the ECO ended at 20:55 and the final stage at 21:14 (``make top-final`` with the
routed and ECO databases held).

The script's ``eco before`` and ``eco after`` setup lines read 701.17 and 706.04 ps at the
register port's ``access_addr``: they take the first path group's worst path
(``find_timing_paths -group_path_count 1``, element 0), which is the register port's
``max_delay`` group, not the worst of all groups. The repair itself is not affected. The
line is left as it is in this run, since a change to ``eco.tcl`` reruns the ECO of both
levels; it is listed as a weakness in the README.

The reroute's detours
---------------------

Routed length against each signal net's pin half-perimeter, from the wire decoder over
every net (scratch script, outside the tree)::

                          nets    routed mm   HPWL mm   over 3 x HPWL + 50 um   over HPWL + 100 um
  run 61 before the ECO  65,623     1,567.0   1,438.2           0                      55
  run 61 after the ECO   66,163     1,599.2   1,441.5          61                     155

The longest detours after the ECO: ``crossing_1732_net36066`` 747.5 um for 42.7 um of
HPWL, ``net41610`` 497.1 for 44.7, and a run of ``ret_data_pin[650]`` to ``[701]``, about
450 to 490 um each for about 50 um. Each lies at the channels' crossing east of the inner
slices, where the ECO's new buffers stand too (the picture's yellow there). Run 51's ECO
did the same to ``ret_data_pin[693]`` (11.3 to 71.8 fF of wire, record 019). Before the
ECO the global route's guides and the first detailed route kept those nets short; the
ECO's reroute is a second detailed route of the whole top, on guides that now hold 540
more cells, and in the crowded crossing it detours some nets by up to 17 times.

The worst path after the ECO, in both the sign-off and flat timing, is one of them:
``ret_data_pin[682]`` through seven ``wire4161*`` buffers to ``_52253_`` (INVx2, SLVT),
whose input net ``net41610`` is routed 497.1 um for 44.7 um and whose output, 445.1 um of
wire to ``u_slice_2/ret_data[170]`` 55 um away (155.5 um of it on M7), loads it with 77.7
fF: 741.8 ps and 717 ps of slew at SS, then 882.3 ps in the slice's hold delay cell
``hold12131`` in flat timing.

Sign-off
--------

``signoff run signoff/barasat_jpe.toml -j 12 --record`` on the final database::

  OPEN  electrical   1 of 13 items passed
        fail slew/func/SS: 142 pins over; worst wire53733/A 2.018 ns (at most 0.32), _52253_/A 1.099 ns
        fail capacitance/func/SS: 1 pins over; worst _52278_/Y 96.89 fF (at most 92.16)
        (TT: 93 slew pins, FF: 75; the same in the shift mode)
  OPEN  slack        37 of 42 items passed
        fail setup/func/SS: -1.0184 ns (at least 0), ret_data_pin[682]$_DFF_P_/QN to u_slice_2/ret_data[170]; 58 of 26676 endpoints miss, by 14.19 ns in all
        fail output_setup/func/SS: -0.13845 ns (at least 0), snd2_data[159]$_DFF_P_/QN to snd2_data[159]; 2 of 1383 endpoints miss
        fail setup/func/TT: -0.66737 ns, 19 endpoints
        fail output_setup/func/TT: -0.01458 ns, 1 endpoint
        fail setup/func/FF: -0.46053 ns, 12 endpoints
  FAIL  macros       14 of 15 items passed
        fail lef/pack_slice: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
  PASS  ir           drop/VDD 1.6556 % (at most 2), 11.6 mV at u_slice_3; drop/VSS 1.703 %, 11.9 mV at u_slice_1
  PASS  drc          3 of 3 items passed (the deck ran on 552 of the die's 2760 windows)
  OPEN  levels       fail pack_slice: run 60's sign-off says FAIL
  figures: ... power_mw=217 setup_slack_ns=-1.0184 hold_slack_ns=0.003639 timed_endpoints=56146
  SIGNOFF FAIL barasat_jpe (not signed off): 25 passed; failed: macros; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every hold item passes (worst +3.6 ps); run 59 without its ECO missed hold by 31.6 ps at SS
on the return-link inputs. Crossings, equiv, gatesim, rtl, mutants (the known survivor in
``csr_port``), lvs, power (217 mW at TT, each slice counted at run 60's 41.27 mW), ir,
clocks, sdc, drc and routing pass; the whole run took 61 minutes at 12 jobs. In the
views-based path the slice pin's slew is 1,267 ps and the wire to it 358 ps; the slice's
scalar setup constraint (-39.6 ps) leaves out what flat timing adds inside the slice.

``macros`` fails for the first time: the top's database holds run 56's abstract of the
slice, with which it was placed and routed (record 022 took the top on from run 59's tree
database), and run 60's abstract differs from it in the obstructions on every layer, which
end 0.072 um lower (151.529 against 151.601 um). Size and pins are the same, and the
smaller obstructions lie inside the larger, so the top's wires keep clear of the new ones;
sign-off's drc (on 552 of the die's 2,760 windows) and lvs pass on the merged GDS. The layout is nevertheless not rebuilt with the new
abstract, which a top built again from synthesis on run 60's views would be. The item is
listed as pending (``barasat_jpe:macros``) with that reason; ``signoff run --only macros``
with the row reads the item as open.

Flat timing and the clock table
-------------------------------

``make FLAT_CORNERS="slow typical fast" flat-timing`` on both final netlists and SPEFs
(run 61's top, run 60's slice); the 1,165 drivers without loads (unread ``csr_wdata``
bits and the like) are counted apart, every other driver is annotated::

  func slow      setup -1397.1 ps (TNS -45416.5 ps, 371 endpoints)   hold +16.4 ps
  func typical   setup  -941.2 ps (30)                               hold +15.1 ps
  func fast      setup  -635.6 ps (19)                               hold  +3.6 ps
  shift          setup passes (+706.0 SS, +803.0 TT, +833.9 FF);     hold +16.4, +15.1, +3.6 ps

Every corner also fails on the skew over both levels (below). The worst setup endpoints
are ``u_slice_2`` and ``u_slice_0`` ``u_return_link.link_data`` registers behind the
detoured return nets above (-1397.1 ps for ``link_data[170]``). Hold passes in both modes
at every corner (run 59: -3.6 ps func FF, -9.6 ps shift SS). The shift-mode list of chain
links that start at the register port's bundle flops holds 66 links, the worst at +66.4
ps.

``make clock-table`` (core_clk arrivals, midway between early and late)::

  slow: slice pins 269.5 to 271.3 ps (within 1.7 ps), each slice's sinks 483.8 to 567.4 ps,
        256 ps from the pin on the mean, spread 82.1 ps; top flops 489.1 to 549.2 ps;
        SRAMs 337.2 to 396.4 ps; all sinks spread 230.2 ps
  fast: slice pins within 2.1 ps, each slice's spread 63.7 ps; all sinks spread 183.0 ps

The latest sink arrives at 567.4 ps at SS, under the 600 ps cap (run 59: 591.1 ps); the
skew over both levels, with the top's SRAMs, is 230.2 ps at SS and 183.0 ps at FF against
100 ps (run 59: 257.7 and 205.8 ps).

Other checks
------------

``make cell-shares`` on the top's final database: 64,662 cells (RVT 86.5%, LVT 7.6%, SLVT
6.0%), 7,913 hold buffers, 807.3 um2, 7.65% of cell area, utilization 53.0%. ``make
check-scan-inputs`` passes. ``make scan-shift-top`` shifts all eight chains and passes.
``make four-state-gate`` passes (833 core and 82 register cycles, no unknown output
sample, no failed access). ``scripts/check_floorplan.tcl`` passes on both placed
databases (the top's is run 59's, from which run 61 started).

.. image:: img/barasat_jpe_run61_final.png

What follows
------------

In setup, run 61 was better before its ECO: flat -405.7 ps at SS against -1397.1 ps, the
ECO's setup repair began at -88.1 ps on the views (after its slew repair, with its new
buffers not yet wired), and no net ran over three times its half-perimeter. The ECO
mended hold (-25.6 to +2.7 ps at FF by its own report, and every hold item of the
sign-off passes) and most slew pins (690 to 142). The ECO's whole reroute costs about 2 h 47 min and can undo what it
repairs, as in run 51. Routing only the changed nets with the other wires left in place
met those wires as obstacles at the slice (about 778,000 violations, records 007 and
008), which is why the ECO removes every wire. Next, by the causes above: route only the
ECO's nets with every other net held as fixed special wiring, so that the router can't
take it up; take the crossing nets of the outer slices' west-face pins over the inner
slices on M6 rather than round them on M2; and read each routed top's detours before its
sign-off. None of these was tried in run 61; trial 63 below tried a form of the second at
global route.

Trial 63 (stopped): run 61's global route from run 59's tree database (run 56's views, 8
threads, outside the tree's build), with the M2 to M4 capacity of the strips north and
south of the slice block cut to 40% (``set_global_routing_region_adjustment`` 0.6 from x
= 140 um to the die's east edge, above y = 386.2 um and below y = 70.7 um), to push the
crossing wires of run 61's guides (``crossing_975_net35309``: 200.6 um of guide on M2,
``crossing_716_net35050``: 216.0 um) onto M6. It had not ended after 74 minutes and had
taken the clock rule off seven clock nets (run 61's global route: five, and 46 minutes
with its repair), so it was stopped in its extra iterations, and no guide of it was read.
Those strips' low layers carry more than the crossing wires; with this cut the route did
not converge in that time.
