eth_port route 2: rebuilt from the stitch stage, second sign-off run
====================================================================

The partition of placement 4 (RTL state ``bd9d8cb457ef``) was rebuilt from the stitch stage with the
scripts of commit 154c067 and 71529ee (tie cell per load, distinct balance net names, scan input port
buffers, transmit leaves, -8 ps forwarded target) and the transmit trim of d97bd3e, through
``make eth_port-final eth_port-final-views`` on six threads. Detailed routing ended clean (10,400,
1,387, 803 violations in the first three passes, then 0; no antenna violation).

Transmit trim (``match_forwarded.log``), worst window slack per lane at SS:

::

   match: tx_fclk_0 worst window slack -0.8 ps, 0.9 ps after the clock chain, 3.7 ps with 15 bits trimmed
   match: tx_fclk_1 worst window slack 3.9 ps, 3.9 ps after the clock chain, 5.4 ps with 11 bits trimmed
   match: tx_fclk_2 worst window slack 4.8 ps, 4.8 ps after the clock chain, 6.7 ps with 21 bits trimmed
   match: tx_fclk_3 worst window slack -6.7 ps, 2.7 ps after the clock chain, 4.9 ps with 24 bits trimmed

The final corner reports (own extraction, one corner a session) met every clock at SS and FF for
setup, and hold everywhere except 0.3 ps on core_clk at FF. Receive lane insertion was 135.5 to
138.0 ps at SS with 2.7 to 3.3 ps of capture spread; transmit data-to-clock skew read -51.0 to
+23.1 ps at SS and -28.7 to +18.5 ps at FF by the report's own measure, with positive window slack
on every lane.

Sign-off run (``signoff run signoff/eth_port.toml --record``, on HEAD a9c81ef): 20 checks passed
(among them bench, coverage, mutants, equiv, rtl, drc, lvs, routing, parasitics, clocks, sdc,
constrained, power, ir). Failed, with what was done:

===========  ====================================================  =====================================
Check        What was read                                         Action
===========  ====================================================  =====================================
structure    ``rxs_pay_offset[1]`` is constant                     listed under [[allow]] with its reason
crossings    4,343 crossings, no [[crossing]] entry                entries written; 8 of 8 pass on a
                                                                   partial rerun
exceptions   three shift-mode hold releases match no path          removed
slack        FF hold -0.28 ps (one core_clk endpoint), shift       shift budget of rx_data takes the
             hold -15 to -20 ps on 144 rx_data capture flops       PCS's 300 ps hold; FF miss open
electrical   26 load pins of one 86-load net at 0.337 ns           slew trim added to the final stage
                                                                   (not yet run to completion)
gatesim      random start, seed 3: an egress assertion fires        RTL cause under investigation
===========  ====================================================  =====================================

Not run on this database: the project's flat timing and scan shift simulation at the final stage.

Final stage 2 and sign-off run 2
--------------------------------

The final stage was run again on the same ``9_route.odb`` with the slew trim of
``match_forwarded.tcl``, which gives each driver of a net over 300 ps the SL flavour of its own
cell:

::

   match: 53 load pins over the slew limit, 1 drivers swapped, 31 over after

The one driver swapped is ``place1382`` (BUFx10), whose 85 loads (42 NAND2x1 and 43 OA211x2 in
an area of about 18 x 12 um, 79 fF with the wire) still read 329 ps at SS against 320. A net of
that load needs a second driver, which no flavour swap gives.

Sign-off was run again on commit 2cbd041 after the testbench's power-on reset edge, the
crossing entries, the constant output entry and the shift budgets had landed. It passed 25
checks, gatesim among them (22 of 22 items from three random starts and all ones), structure,
crossings and exceptions. Open, as listed in ``signoff/pending``: slack (hold -0.28 ps at FF on
``u_rx_path.u_parser.u_framer.beat_data[21]``) and electrical (the net above).

ECO attempt
-----------

``make eth_port-eco`` (``flow/scripts/eco.tcl``) found 27 endpoints under 3 ps of hold at FF on
extracted wires, kept them all at SS (40 ps of setup to spare), and split the slow net:

::

   eco: 28 edits: hold ... hold slew
   eco: slew buffer eco_slew_28 (BUFx10_ASAP7_75t_L) takes 43 of 85 loads of net1382
   eco: 56 nets routed again, 36457 nets keep their wires

The first try routed every net again, since the incremental global route gives every net
guides, and stopped in the router (segmentation fault after ``checkConnectivity break, net
rx_fclk_2``). With the guides of unchanged nets cleared, a session that had extracted first
began with 383,326 violations, because extraction drops the router's patches. With extraction
left to the first session, the router kept 1,146, 1,088 and 1,087 violations through its first
three passes of about 25 minutes each, and was stopped. Where those violations lie was not read
(the router writes its report at the end). The final stage still takes ``9_route.odb``.
