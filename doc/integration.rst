.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for placing u3ta in the router top
.. ----------------------------------------------------------------------------

=================================
Snowberry-U3TA integration notes
=================================

The block ``u3ta`` is delivered to the router top as one hard macro in ASAP7,
closed flat at a ``core_clk`` period of 943 ps. Its outline is a rectangle of
aspect 1.6:1, long east-west, with eight SRAM macros inside. Ports and
behaviour are given in Snowberry-U3TA interface, and the implementation in
Snowberry-U3TA specification. The macros are listed in Snowberry-U3TA macro
list.

Layout and timing figures are those of the layout of release 1.6 (runs 37
and 38), unless a table names another run. Sections 11 to 16 give what
releases 1.3, 1.3.1, 1.3.2, 1.4, 1.5 and 1.6 change. The make targets and files that
sections 12 and 13 name are those of commit 2a8c160, from which ``make
release-1.3.2`` builds both releases. The pin, macro
and outline tables are refreshed from ``build/views_work/layout_figures.txt``,
which ``make views`` writes, and the timing tables of sections 5 and 6 from
``build/model_check/model_check.rst``, which ``make model-check`` writes.

The macros have one Liberty view, labelled typical, which the block reads at
both corners. Every figure that depends on timing or power inside a macro is
therefore an estimate and is marked so.

1 Outline
=========

The outline is given in the next table, in um. The origin is the lower-left
corner of the die, and the block is placed in R0, so that the edges of
section 3 face as named.

==== ============== ================== =================
Item Lower left     Upper right        Size
==== ============== ================== =================
Die  (0, 0)         (238.896, 150.930) 238.896 x 150.930
Core (2.160, 2.160) (236.736, 148.770) 234.576 x 146.610
==== ============== ================== =================

The die is 36,056 um2. Inside the outline the block uses M1 to M7 for
signals and M8 and M9 for its grid, and the abstract blocks every layer that
the block uses, so the top routes nothing over it.

2 Hand-off views
================

``make views`` builds the views from the final layout into ``build/views``
(the make variable ``VIEWS`` moves it). Every view is written by a committed
script, and none is committed. The files are given in the next table.

======================= ============================================== =================
File                    Content                                        Corner or mode
======================= ============================================== =================
``u3ta.gds``            layout with the macro cells merged by name     none
``u3ta.v``              routed netlist, top module ``u3ta``, no supply none
                        pins, fill and taps left out
``u3ta_pg.v``           the same netlist with ``VDD`` and ``VSS`` pins none
``u3ta_slow.spef``      parasitics of the routed layout                SS
``u3ta_fast.spef``      parasitics of the routed layout                FF
``u3ta.lef``            abstract with outline, pins, blockages over    none
                        every used layer and the M9 supply pins
``u3ta_slow.lib``       timing model                                   SS, 0.63 V, 100 C
``u3ta_fast.lib``       timing model                                   FF, 0.77 V, 0 C
``u3ta_func_slow.sdc``  block constraints, port delays resolved        ``func``, SS
``u3ta_func_fast.sdc``  block constraints, port delays resolved        ``func``, FF
``u3ta_shift_slow.sdc`` block constraints, port delays resolved        ``shift``, SS
``u3ta_shift_fast.sdc`` block constraints, port delays resolved        ``shift``, FF
======================= ============================================== =================

The kit has one set of extraction rules, so both SPEF files hold the same
extraction. They are named by corner so that a top reads each corner's file.
The GDS is checked for the cells ``fakeram_256x128`` and
``fakeregfile_128x64`` by name, and ``make views`` fails without them.

Each timing model is written in a layout session that holds its corner
alone, because with both corners loaded the fast model took the slow
corner's clock-to-output. The models are written from the functional
constraints without ``set_driving_cell``, so the top's own drivers count at
the block's inputs. Their setup and hold arcs include the block's derates.
Their clock-to-output arcs include none, so the top must derate the ``u3ta``
instance with its global 5% cell derate, as it does its own cells, and give
it no typical-only derate.

The block's SDC counts each port delay from the clock arrival at one of its
own registers. In the view SDC every delay is a plain value against the ideal
edge at the clock pin, with that register's arrival at the corner added, so
each mode has one file a corner. Read on the block, the resolved files of
``func`` give every data input the slack of the block's own constraints, to
within 0.001 ps. Outputs come out up to 23.9 ps (SS) and 12.5 ps (FF)
tighter, because the block's own timing takes clock reconvergence credit
between its launching register and the reference register, which a register
of the top does not share.

3 Pins
======

Signal pins are on M4 on the west and east edges and on M5 on the south
edge, at a least pitch of 0.096 um. The north edge has none. The pins are
placed as the next table gives, with positions in um along the edge from the
die origin. The LEF is the reference for the pin shapes.

===== ============================= ===== ===== ==================== =================
Edge  Pins                          Layer Count Span (um)            Mean spacing (um)
===== ============================= ===== ===== ==================== =================
West  ``hub_in_*``                  M4    139   y 90.636 to 144.876  0.393
West  ``hub_out_*``                 M4    139   y 2.892 to 61.932    0.428
East  ``tun_out_*``                 M4    138   y 75.468 to 148.812  0.535
East  ``tun_in_*``                  M4    138   y 2.028 to 75.372    0.535
South ``scan_in``                   M5    8     x 109.740 to 110.412 0.096
South ``scan_out``                  M5    8     x 123.852 to 124.812 0.137
South ``core_rst_n``                M5    1     x 120.204
South ``scan_en``                   M5    1     x 154.092
South ``core_clk``                  M5    1     x 154.476
South ``ring_rst_n``                M5    1     x 171.564
South ``ring_in_*``, ``ring_out_*`` M5    66    x 171.660 to 177.996 0.113
South ``ring_clk``                  M5    1     x 174.444
===== ============================= ===== ===== ==================== =================

The ``hub_in_ready`` and ``tun_in_ready`` outputs are counted with their
streams. The ring input and output pins are interleaved.

4 Power
=======

4.1 Supply pins
---------------

The supply pins are the block's M9 straps, which run north-south over the
full core height (y 2.151 to 148.779). They are given in the next table,
with x at the strap centre.

======= ====== ===== ====== ================== =======
Net     Straps Layer Width  Centres (x)        Pitch
======= ====== ===== ====== ================== =======
``VDD`` 10     M9    1.6 um 10.16 to 226.16 um 24.0 um
``VSS`` 10     M9    1.6 um 6.16 to 222.16 um  24.0 um
======= ====== ===== ====== ================== =======

The top connects its grid to these straps on M9, anywhere along their length.
Below M9 the block has its own M8 mesh, M5 and M6 straps and M1 and M2 rails,
and the top connects to nothing else inside the outline.

4.2 IR drop and power
---------------------

The static drop from the block's M9 pins to its cells, and the power, were
measured by the sign-off command in run 37 (release 1.6 layout) and are
given in the next table; the idle power comes from the project's idle power
check of run 38. Release 1.5 gave the same drop, 60.9 mW and 2.36 mW (runs
35 and 36), release 1.4 the same drop, 61.8 mW and 2.52 mW (runs 32 and
33), and releases 1.3 to 1.3.2 the same drop, 61.9 mW and 2.67 mW (runs 23,
24, 26 and 29).
The drop of the top's grid to the pins adds to the block's own. With a limit
of 3% of VDD from the bumps to the cells, the top has the remainder for its
own drop to the block pins.

========================== ======== ======= =========================
Figure                     ``VDD``  ``VSS`` Note
========================== ======== ======= =========================
Block drop, % of VDD       0.81     0.74    estimate
Left to the top, % of VDD  2.19     2.26    estimate
Workload power at TT       61.0 mW          estimate
Idle power, standard cells 2.46 mW          21.8 mW in the workload
                                            (11.2%)
========================== ======== ======= =========================

Both are estimates. The drop takes the macros' current from the power in the
macro list (16.8 mW for the eight at full rate), not from their views, and
in run 12, on the release 1.0 layout, 38.9 mW of the workload power was the
macros' internal power and leakage from their typical-only Liberty views.
In run 35 it was 39.1 mW. The idle figure is the
standard cells' alone. Each adapter clock gate opens at idle for two cycles
per far grant (Snowberry-U3TA specification, section 5.2). Release 1.1
gave 3.53 mW against 24.2 mW (14.6%) and release 1.2 2.46 mW against
22.3 mW (11.0%).

5 Clocks
========

5.1 Clocks and modes
--------------------

The top must provide the clocks in the next table. The two clocks are
asynchronous to each other, and every crossing between them is inside the
block.

============ ================== ===================== =========================
Pin          Period in ``func`` Period in ``shift``   Drives
============ ================== ===================== =========================
``core_clk`` 943 ps (1.06 GHz)  10 ns                 streams, queues, tracker,
                                                      credits and counters
``ring_clk`` 10 ns (100 MHz)    10 ns                 ring station and the
                                                      ring side of the bridge
============ ================== ===================== =========================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in both
modes.

5.2 Insertion delay
-------------------

The clock root is inside the block at the centre of the core, so the top's
clock net ends at the ``core_clk`` and ``ring_clk`` pins. The clock arrival at
the registers behind the data ports is given in the next table, in ps from
the clock pin, as midway between early and late arrival with the block's
derates. It is written by ``make model-check`` for the routed layout of
release 1.6 (94,546 placed cells, run 38).

============  =========  =======  ======  ======  =======  ======  ======
Clock         Registers  SS mean  SS min  SS max  FF mean  FF min  FF max
============  =========  =======  ======  ======  =======  ======  ======
``core_clk``  562        287.4    268.5   302.1   169.9    161.8   179.0
``ring_clk``  66         176.1    174.0   178.8   110.5    106.9   112.9
============  =========  =======  ======  ======  =======  ======  ======

The timing models carry the insertion delay as the clock tree path of each
clock pin, so each port arc holds the arrival of its own register.
The top's clock tree must take the ``core_clk`` pin as a sink with that
delay, so that the pin receives its edge about 287 ps (SS) ahead of the top's
own registers. The top's registers that face the block are then clocked
together with the block's port registers, and the port budgets of section 6
hold as given.

6 Port timing
=============

6.1 Budgets
-----------

The port budgets count from the mean clock arrival at the block's port
registers (section 5.2). The top must meet the external part given in the
next table, in each mode.

============================= ================================= =============== =========================
Ports                         ``func``                          ``shift``       Source or load
============================= ================================= =============== =========================
``hub_in_*``, ``hub_out_*``   380 ps of 943 ps                  380 ps of 10 ns adjacent hub neighbour
``tun_in_*``, ``tun_out_*``   500 ps of 943 ps                  500 ps of 10 ns router crossbar
``ring_in_*``, ``ring_out_*`` 5 ns of 10 ns                     5 ns of 10 ns   previous and next station
``scan_in``, ``scan_out``     380 ps of 943 ps (chains 0 to 6), 4 ns of 10 ns   tester
                              5 ns of 10 ns (chain 7)
============================= ================================= =============== =========================

Every minimum delay is 0. The block was closed with a ``BUFx4_ASAP7_75t_R``
driver at its inputs, 4 fF at the hub, ring and scan outputs and 8 fF at the
transport outputs. ``scan_en`` is held by case analysis in both modes.

6.2 Model check
---------------

``make model-check`` times a one-instance top on each timing model and
compares it with the block's own timing of the routed netlist and SPEF at the
same corner, from the same constraints without ``set_driving_cell`` and with
propagated clocks. Each corner runs in a session of its own. For every port it
compares the setup and hold that an input needs against the clock pin and
the largest and smallest clock-to-output, for rising and falling data, and it
fails where any difference exceeds 5 ps or a path is missing on one side. The
next table gives the worst value of each interface, in ps, for the routed
layout of release 1.6 (run 38).

===========  ====================  ========  ========  =======  ========  ========  =======
Interface    Requirement           SS block  SS model  SS diff  FF block  FF model  FF diff
===========  ====================  ========  ========  =======  ========  ========  =======
``hub_in``   input setup           111.4     111.4     0.0      36.8      36.8      0.0
``hub_in``   input hold            230.1     230.1     0.0      141.5     141.5     0.0
``hub_in``   clock to output, max  659.3     659.7     0.4      345.7     346.2     0.5
``hub_in``   clock to output, min  543.1     543.1     -0.0     288.6     288.4     -0.1
``hub_out``  input setup           187.6     187.6     0.0      85.2      85.2      0.0
``hub_out``  input hold            192.3     192.3     0.0      129.4     129.4     0.0
``hub_out``  clock to output, max  584.7     585.1     0.4      313.8     313.9     0.2
``hub_out``  clock to output, min  370.0     370.0     -0.0     214.0     213.9     -0.1
``tun_in``   input setup           66.6      66.6      0.0      16.4      16.4      0.0
``tun_in``   input hold            251.2     251.2     0.0      143.5     143.5     0.0
``tun_in``   clock to output, max  602.0     602.5     0.6      314.6     314.7     0.1
``tun_in``   clock to output, min  454.9     454.7     -0.2     255.3     255.2     -0.2
``tun_out``  input setup           62.4      62.4      0.0      32.7      32.7      0.0
``tun_out``  input hold            191.8     191.8     0.0      125.1     125.1     0.0
``tun_out``  clock to output, max  633.9     634.3     0.4      339.2     339.6     0.4
``tun_out``  clock to output, min  397.9     397.7     -0.2     223.7     223.6     -0.1
``ring``     input setup           344.2     344.2     0.0      139.6     139.6     0.0
``ring``     input hold            100.0     100.0     0.0      75.6      75.6      0.0
``ring``     clock to output, max  779.1     780.1     1.1      398.0     398.4     0.4
``ring``     clock to output, min  362.3     362.3     -0.0     197.6     197.6     -0.0
``scan``     input setup           80.3      80.3      0.0      -7.2      -7.2      0.0
``scan``     input hold            209.7     209.7     0.0      137.6     137.6     0.0
``scan``     clock to output, max  713.2     713.9     0.7      368.2     368.7     0.5
``scan``     clock to output, min  436.4     436.2     -0.2     233.8     233.7     -0.1
``resets``   input setup           -2.4      -2.4      0.0      -26.5     -26.5     0.0
===========  ====================  ========  ========  =======  ========  ========  =======

The largest difference over every port is +1.08 ps, at the rising
clock-to-output of ``ring_out_valid`` at SS (0.68 ps for release 1.5, run 36,
0.72 ps for release 1.4, run 33, and 0.80 ps for releases 1.3 to 1.3.2, runs
24, 26 and 29). ``scan_en`` and
``tun_in_bytes`` are untimed on both sides, since the first is held by case
analysis and the second is not read. The ``hub_out`` interface includes the
``hub_out_ready`` input and the ``hub_in`` interface the ``hub_in_ready``
output, and likewise for the transport streams.

Because the internal tree is that deep, the inputs need hold of up to
251.2 ps at SS and 143.5 ps at FF after the clock edge at the pin, and a
setup of up to 187.6 ps at SS (``hub_out_ready``). The largest
clock-to-output of ``hub_out`` is that of ``hub_out_valid``, 584.7 ps at
SS.

7 Resets
========

The resets are given in the next table. Each must be held low for at least
10 ns, one ``ring_clk`` period, so that every synchronizer that it feeds is
cleared.

============== ======= ========== ========================================= ===============
Pin            Active  Minimum    Clears                                    In ``shift``
============== ======= ========== ========================================= ===============
``core_rst_n`` low     10 ns      core registers and both sides of the      held high
                                  register bridge
``ring_rst_n`` low     10 ns      ring station, configuration registers,    held high
                                  counter copies and both sides of the
                                  bridge
============== ======= ========== ========================================= ===============

Both are asserted asynchronously and released through two flops of each
clock that they reach, and they may be asserted and released at any time and
in either order. The readies rise only after the first configuration
transfer following a core reset, which needs both domains out of reset. The
behaviour after each reset is given in Snowberry-U3TA interface, section 6.

The constraints bound each reset pin to 943 ps to its synchronizers, with no
hold check. The timing models turn that bound into a setup arc against each
clock (section 6.2). The handshake outputs fall through the cleared
synchronizer as soon as a reset pin falls, and this asynchronous path is not
in the models.

8 Scan
======

The block has eight chains from ``scan_in[k]`` to ``scan_out[k]``, given in
the next table for the layout of release 1.6 (run 38). Release 1.5 had 2,913
or 2,914 flops on each core chain, release 1.4 2,890, and releases 1.2 to
1.3.2 2,888 or 2,889, 22,189, 22,023 and 22,013 in all. The tester shifts with ``scan_en``
high and both clocks at 100 MHz, and holds both reset pins high, because the
reset synchronizers are not on the chains. In functional mode ``scan_en``
must be low, and ``scan_out`` is then undefined.

====== ============ ============== ======
Chains Clock        Flops each     Total
====== ============ ============== ======
0 to 6 ``core_clk`` 2,912 or 2,913 20,387
7      ``ring_clk`` 1,793          1,793
====== ============ ============== ======

9 Register ring
===============

The block is station 5 on the register ring, and no other station may use
that number. ``ring_in`` comes from the previous station and ``ring_out``
goes to the next. Every word leaves ``ring_out`` exactly two ``ring_clk``
cycles after it entered, so the block adds two cycles to the ring's round
trip. Frames are served as given in Snowberry-U3TA interface, section 5.

10 Top-level connections
========================

The router top must provide the following:

* ``core_clk`` and ``ring_clk`` at the periods of section 5, with its tree
  balanced against the block's insertion delay,
* the two resets, each at least 10 ns low,
* the hub streams from the adjacent hub on the west side and the transport
  streams from the router crossbar on the east side, within the port budgets,
* a place on the register ring with station number 5,
* the eight scan chains and ``scan_en``, held low in functional mode,
* ``VDD`` and ``VSS`` on the block's M9 straps, within the top's share of the
  IR drop.

11 Spare cells
==============

From release 1.3 the block holds 1,794 spare cells in 69 groups for a later
change in metal and vias alone (Snowberry-U3TA specification, section 9.5).
They are ordinary instances of the netlist views, named ``spare_*`` with
their tie cells, and carry no function: every input is tied low and every
output is open. They add no port, pin or arc, and the LEF outline, the pins
and the timing model are those of the logic alone. A revision made on them
keeps the base layers of its release, so the router top can take it by a
change of its metal and via masks only.

12 Release 1.3.1
================

Release 1.3.1 changes one rule of the interface: a ``RETRY_LIMIT`` of zero
turns the restart after retries off (Snowberry-U3TA interface, sections 4.3
and 5.2). The ports, the register map and every reset value are those of
release 1.3. ``make eco-views`` writes the views of the revision into
``build/eco/views``, with the files of section 2.

The change is made in metal and vias on the layout of release 1.3. The
frozen check of its sign-off (run 25) found every cell of release 1.3 in its
place, fill included, and the pins, their order and the outline unchanged.
The router top can therefore keep the base layers of release 1.3 and take
the block's metal and via layers M1 to M7 again. Nine spare cells of the
base now carry logic (Snowberry-U3TA specification, section 12.2), and 25
nets of the block have new wires.

No register is added, removed or renamed. The next-state logic of 466
register bits takes the new term: in ``u_credit_mgr`` the link state, the
retry count, the credit pools, the seen and freed counts, the grant age and
the pending flags of each adapter, and in ``u_clock_ctrl`` the adapter and
direction clock enables. They behave as before for every non-zero value of
the register.

The LEF abstract is that of release 1.3, byte for byte. The timing models
of ``make eco-views`` differ from release 1.3's only where the rerouted
wires pass, as the next table shows for the values of the Liberty tables
(runs 24 and 26).

======= ============ ================ ============================================
Corner  Values moved Largest change   Pins with changes over 0.1 ps
======= ============ ================ ============================================
SS      70,845 of    1.21 ps          ``tun_in_data[7]``, ``tun_in_data[92]``,
        146,618                       ``tun_in_valid``, ``tun_in_data[1]``,
                                      ``[10]``, ``[11]``, ``scan_in[5]``,
                                      ``scan_out[5]``
FF      47,929 of    0.58 ps          ``tun_in_data[7]``, ``tun_in_data[92]``,
        146,320                       ``tun_in_valid``, ``tun_out_ready``
======= ============ ================ ============================================

Every other value moved by at most 0.1 ps, most of them by 0.01 ps, because
the port budgets count from a register whose clock arrival the new wires
shift slightly. The model check of the revision gives a largest difference
of +0.80 ps against its own layout, as for release 1.3.

13 Release 1.3.2
================

Release 1.3.2 widens what ``tun_out_error`` carries (Snowberry-U3TA
interface, section 3.5). Besides the last beat of a payload marked as
errored, the port is now high on the last beat of a segment that was cut by
its adapter's clear, and on every credit grant and replay request. The
transport between two blocks must carry the mark to the far ``tun_in_error``
with every beat, for every kind of packet. Receivers of earlier releases
ignore ``tun_in_error`` on grants and replay requests, so the new mark does
not disturb a far block of release 1.3.1 or before. No port is added, and
the register map and every reset value are those of release 1.3. ``make
eco2-views`` writes the views of the revision into ``build/eco2/views``, with
the files of section 2.

The change is made in metal and vias on the layout of release 1.3.1, and so
keeps the base layers of release 1.3. Its sign-off has a frozen check against
the final DEF of release 1.3, which holds the cells and their places, the
pins, their order and the outline. In the build of the work tree at commit
55d28a8 the comparison with that DEF found 0 cells added, removed, resized
or moved, and run 28 found the same in a clean clone. The pins and the
outline are unchanged. The router top can therefore keep the base layers of
release 1.3 and take the block's metal and via layers M1 to M7 again. A
further 102 spare cells of the base now carry logic, 111 with those of
release 1.3.1 (Snowberry-U3TA specification, section 12.3).

Four registers are added in ``u_tx_queue``, the mark bits of the three
descriptor slots and the mark register of ``tun_out``. They stand on spare
flops without reset and are not on the scan chains, which are those of
release 1.3.

The timing model changes on the transport ports. The output arc of
``tun_out_error`` now starts at four registers and passes two spare gates
before its output buffer (Snowberry-U3TA specification, sections 10.3 and
12.3), and ``tun_out_ready`` gains a path to the enable of the mark register.
The spare taps load the output registers of ``tun_out``. The Liberty views of
run 29 against those of release 1.3.1, written in the same clone, are given
in the next table as the smallest and largest change of any table point of
the delay and constraint arcs of each port group. The LEF is unchanged, and
the model check finds the views within 0.80 ps of the block.

============================== ================= =================
Port group and arc             Change at SS (ps) Change at FF (ps)
============================== ================= =================
``tun_out_valid`` clock to out 0 to +42.0        0 to +12.1
``tun_out_error`` clock to out -9.5 to +27.9     0 to +1.6
``tun_out_last`` clock to out  0 to +19.4        0 to +9.2
``tun_out_data`` clock to out  -2.2 to +6.3      -1.0 to +18.7
``tun_out_ready`` constraints  -11.2 to +7.3     -0.5 to +5.7
``tun_in_data`` constraints    -8.7 to +10.0     -3.4 to +4.0
``tun_in_adapter`` constraints -5.2 to +5.6      -2.7 to +2.9
``core_clk`` arcs              0 to +8.1         0 to +0.8
other ports                    within 1.5        within 0.6
============================== ================= =================

A top that timed ``tun_out`` against release 1.3.1's views with less than
42 ps of slack at SS must be timed again.

14 Release 1.4
==============

Release 1.4 is a full-layer release. It has the RTL changes of releases
1.3.1 and 1.3.2 in its sources, and its layout is built again from
synthesis, so every mask layer changes and the router top takes a new base
layer set as well as new metal. The outline, the pins, their order and the
macro places are those of release 1.3: the floorplan takes every signal pin
from release 1.3's final layout, the sign-off configuration's frozen check
keeps ports, pins, pin order and outline against it, and ``make
macro-check`` finds the eight macros at release 1.3's places. The LEF is
equal to release 1.3.2's, byte for byte. The function at every port is that of release 1.3.2
(Snowberry-U3TA interface, sections 3.5 and 4.3), and the register map and
reset values are unchanged.

``tun_out_error`` now leaves its own register, as the other transport
outputs do, so its output arc is the clock-to-output of one flop and its
output buffer, where release 1.3.2 passed four registers through two spare
gates. ``tun_out_ready`` reaches the enable of that register and of the
verdict register behind it, in place of release 1.3.2's mark register. The
four registers that release 1.3.2 put on spare flops (the three slot marks
and the error register) are ordinary scan flops on the chains.

The spare groups are new: 62 groups inserted after the clock tree
(Snowberry-U3TA specification, section 9.5), none of them used. A metal-only
change on release 1.4 starts from its layout and finds its spares there.

The timing model moves with the new layout, on every interface. The next
table gives the block's requirement of each interface (the worst port at
the check's loads, in ps) from the model checks of release 1.3.2 (its own
clone, run 30) and of release 1.4 (run 33). A larger setup or hold and a
smaller minimum clock-to-output leave the top less margin. The hub input
setup rose by 44.6 ps at SS and the ring clock-to-output by 62.6 ps, and
the minimum clock-to-output of ``tun_in`` fell by 37.8 ps, so a top that
closed against release 1.3.2's views with less margin than that must be
timed again.

===========  =====================  ========  ========  ========  ========  ========  ========
Interface    Requirement            SS 1.3.2  SS 1.4    Change    FF 1.3.2  FF 1.4    Change
===========  =====================  ========  ========  ========  ========  ========  ========
``hub_in``   input setup            122.5     167.1     +44.6     26.1      57.7      +31.6
``hub_in``   input hold             218.0     241.4     +23.4     136.6     145.8     +9.2
``hub_in``   clock to output, max   674.5     669.4     -5.1      352.3     355.0     +2.7
``hub_in``   clock to output, min   515.2     499.0     -16.2     282.7     265.9     -16.8
``hub_out``  input setup            190.2     183.2     -7.0      81.0      79.7      -1.3
``hub_out``  input hold             192.5     199.5     +7.0      124.3     127.1     +2.8
``hub_out``  clock to output, max   612.4     574.0     -38.4     332.1     306.2     -25.9
``hub_out``  clock to output, min   368.3     381.0     +12.7     214.7     219.1     +4.4
``tun_in``   input setup            60.6      56.1      -4.5      14.6      10.3      -4.3
``tun_in``   input hold             231.3     245.9     +14.6     135.4     143.6     +8.2
``tun_in``   clock to output, max   642.8     601.9     -40.9     344.3     320.0     -24.3
``tun_in``   clock to output, min   512.8     475.0     -37.8     280.1     259.1     -21.0
``tun_out``  input setup            75.5      54.8      -20.7     26.9      17.7      -9.2
``tun_out``  input hold             199.1     201.2     +2.1      131.1     127.8     -3.3
``tun_out``  clock to output, max   634.5     574.5     -60.0     344.1     310.2     -33.9
``tun_out``  clock to output, min   391.7     388.0     -3.7      220.8     220.2     -0.6
``ring``     input setup            469.2     467.2     -2.0      202.7     211.4     +8.7
``ring``     input hold             69.4      68.5      -0.9      55.9      54.4      -1.5
``ring``     clock to output, max   495.2     557.8     +62.6     250.1     289.6     +39.5
``ring``     clock to output, min   268.2     257.0     -11.2     146.1     141.3     -4.8
``scan``     input setup            23.1      7.0       -16.1     -18.6     -11.6     +7.0
``scan``     input hold             198.8     204.4     +5.6      131.2     128.6     -2.6
``scan``     clock to output, max   773.4     704.3     -69.1     395.1     370.0     -25.1
``scan``     clock to output, min   300.8     327.3     +26.5     158.3     174.0     +15.7
``resets``   input setup            -55.7     -54.7     +1.0      -57.4     -53.3     +4.1
===========  =====================  ========  ========  ========  ========  ========  ========

15 Release 1.5
==============

Release 1.5 is a full-layer release with release 1.3's outline, pins, pin
order and macro places, like release 1.4, and the LEF is equal to release
1.3.2's, byte for byte, as release 1.4's was. It changes the order in which ``tun_out`` carries beats: credit
grants and replay requests no longer wait behind picked segments that have
not started on the port (Snowberry-U3TA interface, section 4.1). The ports,
the register map and the reset values are unchanged, and a router top needs
no change of its own logic. A far block of an earlier release takes the new
order, because the order of grants between tunneled packets was free.

The timing model moves with the new layout. The next table gives the
block's requirement of each interface (the worst port at the check's loads,
in ps) from the model checks of release 1.4 (run 33) and of release 1.5
(run 36). A larger setup or hold, a larger maximum and a smaller minimum
clock-to-output leave the top less margin. The setup of ``hub_out_ready``
rose by 16.8 ps and that of the transport inputs by 15.2 ps at SS, the hold
of ``tun_in`` by 12.5 ps and of the ring by 10.3 ps, and the maximum
clock-to-output of the hub and transport outputs by 34.7 to 64.2 ps, so a
top that closed against release 1.4's views with less margin than that must
be timed again.

===========  =====================  ========  ========  ========  ========  ========  ========
Interface    Requirement            SS 1.4    SS 1.5    Change    FF 1.4    FF 1.5    Change
===========  =====================  ========  ========  ========  ========  ========  ========
``hub_in``   input setup            167.1     149.1     -18.0     57.7      32.2      -25.5
``hub_in``   input hold             241.4     226.7     -14.7     145.8     139.9     -5.9
``hub_in``   clock to output, max   669.4     704.1     +34.7     355.0     358.9     +3.9
``hub_in``   clock to output, min   499.0     555.3     +56.3     265.9     293.6     +27.7
``hub_out``  input setup            183.2     200.0     +16.8     79.7      81.0      +1.3
``hub_out``  input hold             199.5     186.9     -12.6     127.1     125.0     -2.1
``hub_out``  clock to output, max   574.0     638.2     +64.2     306.2     347.9     +41.7
``hub_out``  clock to output, min   381.0     398.7     +17.7     219.1     226.8     +7.7
``tun_in``   input setup            56.1      47.2      -8.9      10.3      18.0      +7.7
``tun_in``   input hold             245.9     258.4     +12.5     143.6     142.4     -1.2
``tun_in``   clock to output, max   601.9     660.5     +58.6     320.0     340.0     +20.0
``tun_in``   clock to output, min   475.0     540.1     +65.1     259.1     287.6     +28.5
``tun_out``  input setup            54.8      70.0      +15.2     17.7      24.6      +6.9
``tun_out``  input hold             201.2     187.4     -13.8     127.8     119.7     -8.1
``tun_out``  clock to output, max   574.5     634.5     +60.0     310.2     329.5     +19.3
``tun_out``  clock to output, min   388.0     411.4     +23.4     220.2     231.3     +11.1
``ring``     input setup            467.2     349.5     -117.7    211.4     145.3     -66.1
``ring``     input hold             68.5      78.8      +10.3     54.4      60.9      +6.5
``ring``     clock to output, max   557.8     473.4     -84.4     289.6     245.2     -44.4
``ring``     clock to output, min   257.0     258.5     +1.5      141.3     143.6     +2.3
``scan``     input setup            7.0       22.0      +15.0     -11.6     -11.5     +0.1
``scan``     input hold             204.4     205.2     +0.8      128.6     138.3     +9.7
``scan``     clock to output, max   704.3     770.8     +66.5     370.0     394.8     +24.8
``scan``     clock to output, min   327.3     442.4     +115.1    174.0     222.7     +48.7
``resets``   input setup            -54.7     -9.8      +44.9     -53.3     -36.6     +16.7
===========  =====================  ========  ========  ========  ========  ========  ========

16 Release 1.6
==============

Release 1.6 is a full-layer release with release 1.3's outline, pins, pin
order and macro places, like releases 1.4 and 1.5, and the LEF is equal to
release 1.3.2's, byte for byte. It changes which packets ``tun_out`` carries
after a clear of an adapter: a packet of that adapter that was picked and
has not started on the port by the cycle of the clear is dropped, where
release 1.5 sent it after the clear and held the adapter's grants until it
had left (Snowberry-U3TA interface, sections 3.5, 4.1 and 4.4). The ports,
the register map and the reset values are unchanged, and a router top needs
no change of its own logic. A far block of any release sees fewer packets of
the cleared adapter, and a far adapter in REQUEST had discarded those
packets before. A far adapter that is still running after a local disable
can keep a payload open at its ``hub_out``, because a later segment of it
was dropped, until it restarts after its own retries or the adapter is
enabled again (interface, section 3.5).

The timing model moves with the new layout. The next table gives the
block's requirement of each interface (the worst port at the check's loads,
in ps) from the model checks of release 1.5 (run 36) and of release 1.6
(run 38). A larger setup or hold, a larger maximum and a smaller minimum
clock-to-output leave the top less margin. The setup of ``tun_in`` rose by
19.4 ps at SS, the hold of the ring inputs by 21.2 ps at SS, and the
maximum clock-to-output of the ring outputs by 305.7 ps at SS to 779.1 ps,
on the path from the ring reset synchronizer through the gate of
``ring_out_valid``, against a budget of 5 ns. The minimum clock-to-output
of ``tun_in_ready`` fell by 85.2 ps at SS. A top that closed against
release 1.5's views with less margin than these changes must be timed
again.

===========  =====================  ========  ========  ========  ========  ========  ========
Interface    Requirement            SS 1.5    SS 1.6    Change    FF 1.5    FF 1.6    Change
===========  =====================  ========  ========  ========  ========  ========  ========
``hub_in``   input setup            149.1     111.4     -37.7     32.2      36.8      +4.6
``hub_in``   input hold             226.7     230.1     +3.4      139.9     141.5     +1.6
``hub_in``   clock to output, max   704.1     659.3     -44.8     358.9     345.7     -13.2
``hub_in``   clock to output, min   555.3     543.1     -12.2     293.6     288.6     -5.0
``hub_out``  input setup            200.0     187.6     -12.4     81.0      85.2      +4.2
``hub_out``  input hold             186.9     192.3     +5.4      125.0     129.4     +4.4
``hub_out``  clock to output, max   638.2     584.7     -53.5     347.9     313.8     -34.1
``hub_out``  clock to output, min   398.7     370.0     -28.7     226.8     214.0     -12.8
``tun_in``   input setup            47.2      66.6      +19.4     18.0      16.4      -1.6
``tun_in``   input hold             258.4     251.2     -7.2      142.4     143.5     +1.1
``tun_in``   clock to output, max   660.5     602.0     -58.5     340.0     314.6     -25.4
``tun_in``   clock to output, min   540.1     454.9     -85.2     287.6     255.3     -32.3
``tun_out``  input setup            70.0      62.4      -7.6      24.6      32.7      +8.1
``tun_out``  input hold             187.4     191.8     +4.4      119.7     125.1     +5.4
``tun_out``  clock to output, max   634.5     633.9     -0.6      329.5     339.2     +9.7
``tun_out``  clock to output, min   411.4     397.9     -13.5     231.3     223.7     -7.6
``ring``     input setup            349.5     344.2     -5.3      145.3     139.6     -5.7
``ring``     input hold             78.8      100.0     +21.2     60.9      75.6      +14.7
``ring``     clock to output, max   473.4     779.1     +305.7    245.2     398.0     +152.8
``ring``     clock to output, min   258.5     362.3     +103.8    143.6     197.6     +54.0
``scan``     input setup            22.0      80.3      +58.3     -11.5     -7.2      +4.3
``scan``     input hold             205.2     209.7     +4.5      138.3     137.6     -0.7
``scan``     clock to output, max   770.8     713.2     -57.6     394.8     368.2     -26.6
``scan``     clock to output, min   442.4     436.4     -6.0      222.7     233.8     +11.1
``resets``   input setup            -9.8      -2.4      +7.4      -36.6     -26.5     +10.1
===========  =====================  ========  ========  ========  ========  ========  ========
