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
