ECO round with the clock constraints in its reroute
===================================================

This run kept the routed database of run full_pass_hub's flow and changed only the ECO
round, to see which of that run's misses came from the round itself. It was built in a clean
clone of commit 1437b57 through finishing, then with the ECO commits 4130585, 4debba3 and
ef14ce6 on top (``make -j3 signoff`` without ``--record``). The routing stage came out
byte for byte as in run full_pass_hub's flow: the same placement slack (-1.141 ns, TNS
-224 ns) and, at the spot of that run's npc.2 marker, the same two cells.

Causes found
------------

- The reroute read no constraints, so the global router knew no clock net and laid spines
  on met1 and met2. It now reads the functional SDC, as the routing stage does.
- The ECO's resizer saw the nets it made as bare pins. After ``read_spef`` a new net has no
  parasitics at all, so the slew repair drove a 700 um net with clkbuf_1. A scratch session
  on this database showed it (``report_net``)::

      NEW load_slew16717 sky130_fd_sc_hd__clkbuf_1 net net16718
       Wire capacitance: 0.0000

  With ``estimate_parasitics -placement`` before ``read_spef`` the same repair chose
  buf_16 and saw 184 fF of wire. Both ECO sessions now set up the estimate first.
- The npc.2 marker at (352.44, 874.22) lies on the abutment of ``_54860_`` (o21ai_0) and
  ``_54861_`` (and2_0). The NPC shapes of the two cells leave a notch of 0.16 um there,
  with no tie cell involved. ``flow/npc_pairs.py`` checks every abutting pair against the
  kit's layout; on this database it found exactly that pair among 35,814, and the reroute
  now moves one cell of each failing pair by a site first.

Sign-off
--------

=========================== ======================== ==================================
Item                        Run full_pass_hub        This run
=========================== ======================== ==================================
Setup, func, ss             -1.176 ns, 32 endpoints  -0.175 ns, 3 endpoints
Hold, func, ss              -0.457 ns                -0.356 ns, 22 endpoints (scan links
                                                     of u_snoop_tags)
Slew / capacitance, ss      85 / 15 pins             118 / 8 pins
Port skew, func, ss         passed                   0.721 ns against 0.5 (56 of 430)
Port skew, shift, ss        1.2034 ns against 1.2    1.2432 ns
Antenna                     1 net                    passed
DRC                         1 npc.2 marker           passed
HCLK insertion / skew, ss   4.874 / 1.356 ns         4.645 / 1.105 ns
HCLK insertion / skew, ff   1.724 / 0.474 ns         1.645 / 0.397 ns
PCLK insertion / skew, ss   2.418 / 0.288 ns         2.411 / 0.300 ns
SRAM pin slew, routed       31 over, 0.0649 ns       31 over, 0.0653 ns
=========================== ======================== ==================================

The ECO round's own figures were -1.01 ns setup and -0.53 ns hold before repair and +0.12
and +0.03 ns after it (83 hold buffers), and its shift-mode round closed -0.65 ns with 91
buffers. The reroute then left one net over the antenna rule after its first round and none
after the second. Clock nets that drive no register kept 16.9 of 120.6 mm of their wire on
met1 and met2 after the reroute (19.6 of 118.5 mm at the routing stage), so the reroute
now routes them as the routing stage does, and the HCLK figures above are the tree's own.

What stayed open
----------------

The setup miss is still sb_mretry and sb_mack into u_sysbus_port.sb_maddr, whose registers
sit in the middle band. The hold misses are scan links captured late after the reroute,
which the ECO round had repaired on the wires before it. Slew repair happens before the
reroute, which lengthens some nets again (sram_pin_predriver_50's input net: clkbuf_8
driving 529 fF at 2.67 ns). These led to the port registers fixed at their pins (run
full_pass_ports) and to a last repair on the rerouted database.

A trial of that last repair on this run's ECO database, with the sign-off configuration's
groups slack, electrical, clocks and antenna run on its result, closed hold at every corner
and left setup at -0.045 ns (2 endpoints) and 66 slew pins, whose nets the resizer had
estimated afresh on their Steiner route and so left alone. The last repair now splits every
net that breaks the limit on the extraction before the resizer runs.
