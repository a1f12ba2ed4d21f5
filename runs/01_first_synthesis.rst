.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst
.. First synthesis of the whole block
.. ----------------------------------------------------------------------------

=======================
Run 01: first synthesis
=======================

The first synthesis of all units together, with 64 reorder tracker entries,
gave 71,736 cells, 20,898 of them registers, against the 50,000 instances of
the plan. Synthesis also put 3,228 clock gates on 16,224 register bits, about
five bits a gate. Its layout estimate missed the clock by 75 ps, on a path from the core reset
synchronizer through the AND that forces the handshake outputs low in reset
to ``tun_in_ready``.

The reset synchronizer drives every register of the core, so its net is
buffered across the die. Each core edge now has a synchronizer of its own for
the handshake outputs, placed by its pins. Sets of fewer than eight register
bits keep their multiplexer instead of a gate, because thousands of small
gated subtrees make the 80 ps skew target harder and a gate pays for its area
only from about four bits. The tracker size was then set from two syntheses
of the same tree.

========================= ============ ============
Figure                    64 entries   32 entries
========================= ============ ============
Cells                     78,011       73,492
Registers                 20,895       19,643
Clock gates               726          662
Layout estimate of slack  -14 ps       +1 ps
========================= ============ ============

Both sizes lie above 50,000 cells, so the lowest accepted size, 32 entries,
comes nearest. These two syntheses ran with sets of sixteen bits or more per
gate. With eight, as committed, synthesis gives 73,516 cells (run 04).
