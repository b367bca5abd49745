ECO round with only the touched nets rerouted
=============================================

The ECO round removes every signal wire after its incremental global route and routes the
whole block again, which took about 80 minutes in the first full pass. These runs tried to
reroute only the nets that the round touches, on the routed database of that pass
(``build/flow/final.odb``, 57,032 routed nets) with eight threads. The repair was the same
in each: 923 cells resized and 469 buffers inserted by ``repair_design``, 267 hold
buffers, 1,659 cells legalized around the held ones and 3,702 nets touched. The
incremental global route had already removed the touched nets' wires, so the round's own
removal found none left.

Kept wires misread
------------------

With only the touched nets' wires removed, the steps before detailed routing took 3 min
(1 min 40 s of it extraction and reading the SPEF), pin access 4 min 43 s, and the first
iteration stopped at 20% with 63 errors on 50 untouched nets, the same failure as in the
first full pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.46, 294.1) end=(1.38, 294.78), layer met3 on net reg_rdata[22]

In the routed database every wire is in the form the router writes, one straight segment
or one via to a path. ``extract_parasitics`` orders the wires of its database before it
extracts, so in the ECO session all 54,066 kept wires had become ordered paths with
junctions and pin connections. ``reg_rdata[22]``, for example, runs as one path from its
driver's pin through five vias to the port, ending in a vertical step and a horizontal
step into the port with a zero extension. The router's reader ends a straight run only
where the next point is a plain one, so a turn into such a pin end is read as one
diagonal segment, (1.38, 294.78) to (0.46, 294.1) here. A Tcl copy of that reading found
216 such wires (210 signal nets and six clock leaf nets), the 50 reported ones among them,
and none in the routed database as written.

Removing those 216 wires let the router start, but its first iteration ended with
495,058 violations, 237,864 of them met2 shorts, against 41,549 in the round that
reroutes every wire. The reader decides which side of a via a segment lies on from the
first layer of its path, not from the layer the path has reached, so an ordered path that
steps down through a via goes on one layer too high. That run was stopped after
25 minutes.

Extraction in a session of its own
----------------------------------

With extraction moved to a separate OpenROAD session that writes the two SPEF files, the
ECO session's wires stayed as the router wrote them, and a check before each detailed
route found no wire in another form. Routing then worked, but slowly:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after each iteration
     - Time
   * - first detailed route
     - 33,271, 13,368, 12,095, 2,509, 838 ... 14, 0
     - 96 min in 17 iterations, 4 min 44 s of it before the first
   * - antenna round 1 (140 nets, 378 diodes)
     - 8,371, 2,893, 2,476, 613 ... 22, 7
     - over 90 min, stopped in iteration 27 with 7 markers

The first four iterations took 27 minutes and left 2,509 markers. The other 65 minutes
went on the last 2,509, in windows that ran on one thread for three to
nine minutes an iteration. The antenna round did the same and had not ended 3 h 19 min
after the stage started, when it was stopped. For comparison, the routing stage's first
detailed route of the whole block took 31.5 minutes on ten threads, and the ECO round that
reroutes every wire (on twelve threads) had finished its first detailed route and its
first antenna round within 80 minutes.

With a touched set of this size, about 7% of the nets spread over the whole die, rerouting
around the kept wires costs more than rerouting everything, so the round keeps removing
every signal wire. The runs did not reach fill, the ECO database or a timing report.
