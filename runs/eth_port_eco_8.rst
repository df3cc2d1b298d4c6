eth_port ECO 8: the partition built again from synthesis, for the top's final views
====================================================================================

The build folder held no routed partition, so ``make eth_port-final-views
FLOW_THREADS=8`` built the partition again from synthesis on the tree of abb0c08 and
later (RTL state ``ae6b76afe78a``, the same as ``eth_port_eco_7``): placement, tree, routing,
the ECO stage with every signal net routed again, the second hold pass, the forwarded clock
trim, the final stage and the three timing views, each in a session of its own. The
partition's RTL, constraints and flow scripts are those of ``eth_port_eco_7``.

=====================  ====================================================================
stage                  figures
=====================  ====================================================================
ECO                    317 endpoints under 6 ps of hold at FF (scan inputs 5 ps); one slew
                       split of ``scan_en_n`` (41 of 82 loads); 678 nets changed, 34,543
                       routed again; 0 violations (detailed route 2 h 47 min elapsed on
                       eight threads beside other runs)
second hold pass       46 buffers at 46 pins
forwarded clock trim   worst window slack 4.7, 7.1, 5.9 ps on lanes 1 to 3 after the trim
                       (``match_forwarded.log``), as in ``eth_port_eco_7``
=====================  ====================================================================

``signoff run signoff/eth_port.toml -j 4 --out build/so_eth_port`` on the tree of
bd02813 (not ``--record``) read setup +4.358 ps at SS, +6.400 ps at FF and +6.660 ps at TT,
and hold +7.636 ps at SS and +3.225 ps at FF (``timing/func/*/sta.tsv``): the figures of
``eth_port_eco_7`` to the femtosecond. The run ended SIGNOFF FAIL, 27 passed, failed: gatesim (23 of 24). Every other check
passed, bench 20 of 20 (``held_crossing`` with ``min_frames`` among the runs) and mutants
among them. The failed item::

   FAIL  gatesim      23 of 24 items passed, 7496 s
         fail final/test=lossless: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

``lossless`` takes 58 s at RTL on this bench, against 39 s at the sign-off of
``eth_port_eco_7``, since its ``line_rate_jumbo_own`` part came later; on the final netlist
it no longer ends within the 20 minutes of gatesim. The layout's own figures equal
``eth_port_eco_7``'s. No row was recorded (no ``--record``).

The top's run ``ipoib_bridge_final_9`` reads this partition's final views.
