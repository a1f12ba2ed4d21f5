.. ----------------------------------------------------------------------------
.. 18_idle_recovery.rst
.. Idle power recovery of release 1.2, lever by lever
.. ----------------------------------------------------------------------------

=========================================
Run 18: idle power recovery, by lever
=========================================

Run 17 ranked the levers of idle power on the release 1.1 layout. Each lever
was tried on its own after the clock tree, with the locked idle power check
on the tree database (``make idle-power-tree``, estimated wires), against the
release 1.1 design at the same stage: idle 3.565 mW and full load 24.440 mW
(14.6%). The levers that were taken were then built together from synthesis
and routed in the work tree of commit 2d14dce.

1 Levers
========

The next table gives each lever with its result and the decision taken.

== ======================================= ============== ============== ===== ========
#  Lever                                   Idle (mW)      Full load (mW) Share Taken
== ======================================= ============== ============== ===== ========
\  Release 1.1, after the tree             3.565          24.440         14.6% n/a
1  Adapter gates opened for their own      2.554          22.570         11.3% yes
   adapter's work (commit a8a6674)
2  Free-running registers loaded only on   3.048          23.980         12.7% no
   a change (trial, not committed)
3  Threshold voltage by slack, on the      3.464          24.080         14.4% yes
   routed release 1.1 layout (dcc7f6c)
4  Tree above the root gates               n/a            n/a            n/a   no
5  Hold buffers                            n/a            n/a            n/a   no
== ======================================= ============== ============== ===== ========

Lever 1 is the change of the specification, section 5.2, reviewed before the
RTL changed (design review, section 5). At idle each adapter gate now opens
for two cycles per far grant, 42 of 10,604 cycles of the idle window, against
about 860 before. The adapter branches fell from 1,003 uW to 67 uW at idle.
Full load fell too, because the gates of adapters without traffic in a cycle
stay shut.

Lever 2 coded the credit manager's per-adapter state, credit pools and retry
counts, the counter increments and the upper grant age bits with load
enables, and moved 300 of the 387 ungated free-branch registers behind
synthesized gates. A separate register-by-register equivalence proof of the
old against the new units passed. It was left out of this release for three
reasons. Synthesis took no load enable for these registers while their reset
came from the synchronizer behind the free gate, so the trial needed a second
core reset synchronizer for the two units, whose release can differ by one
cycle from the first. That is a change of the reset plan (specification,
section 6.1) with an argument and no proof. Ten of its 25 enable terms are
reached by no run of the locked testbench, so a mutant of any of them would
survive. And lever 1 with lever 3 met the target without it.

Lever 3 is the stage ``vt_swap`` of ``make gds`` after the post-route ECO. It
keeps 20 ps of setup at SS and the ECO's 10 ps of hold at FF, and changes
masters only. On the release 1.1 layout a margin of 10 ps gave 3.461 mW and
left +9.4 ps at sign-off, and 20 ps gave 3.464 mW, so 20 ps was kept.

Lever 4 was left, because the trunk drives the free root gate, which runs in
every cycle (60 uW). Lever 5 was left, because the 3,878 hold buffers take
5.5 uW at idle.

2 Levers 1 and 3 together, routed
=================================

The RTL of commit a8a6674 was built from synthesis to GDS (``make gds``,
8 threads, 4 min) with the stages of commit ffa6e23. The ECO stage found
nothing to repair. The threshold swap resized 13,709 cells and took
standard-cell leakage at TT from 97.7 to 42.0 uW (default activity). The
results are given in the next table.

============================================ ============= =============
Figure                                       Release 1.1   This build
============================================ ============= =============
Idle, standard cells at TT (mW)              3.527         2.456
Full load, standard cells at TT (mW)         24.230        22.290
Idle share                                   14.6%         11.0%
Setup at SS, flow (ps)                       +26.9         +20.0
Hold at FF, flow (ps)                        +10.4         +10.1
Setup at SS, sign-off ``slack`` (ps)         +33.5         +10.1
Hold at FF, sign-off ``slack`` (ps)          +8.7          +9.7
============================================ ============= =============

The sign-off figures come from ``signoff run signoff/u3ta.toml --only
slack,electrical`` on this build (both checks passed). Its worst setup path
runs from the ``tun_in_adapter`` pins into the egress adapter enable
registers, the transfer term of lever 1 (design review, G3). The flow read
that path about 10 ps more optimistically than the sign-off timer.

The breakdown of this build (``make power-breakdown``) gives, at idle, the
free-running branch 1,448 uW, the egress branch 560 uW, the ingress branch
207 uW, the ring 102 uW, the eight adapter branches 67 uW together and the
tree above the root gates 65 uW. Leakage is 52 uW.

3 Checks of the change
======================

The twelve runs of the locked testbench pass. ``make gate-lockstep``, which
compares every output and both common gate enables with a copy whose eight
adapter gates are held open, gave twelve equal runs. The mutants check
(``--only mutants``) on this RTL caught 21 of 30 in the whole draw and 18 of
20 in the control draw. Six survivors are those of release 1.1 under new
numbers (0, 6, 11, 19, 20 and 23). Two are new and open a gate more often: 3
(the ``outstanding`` term of a transmit stream's work stuck at 1) and 17
(the ``tun_in`` transfer term of adapter 0 stuck at 1). The last, 14, is a
write FIFO clear in code that did not change, newly drawn. How each is
answered is given in the pending row and in the release records.
