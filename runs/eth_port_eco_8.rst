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
``eth_port_eco_7`` to the femtosecond. Checks passed before the session's end: lock,
placement, size, grid, structure, design, lvs, equiv, routing, parasitics, electrical,
slack, corners, macros, constrained, clocks, exceptions, sdc, crossings, bench (20 of 20,
``held_crossing`` with ``min_frames`` among the runs), power, ir, coverage and drc;
later ones (rtl passed; mutants, gatesim and the rest) were still running when the session
stopped, so no verdict was read and no row recorded.

The top's run ``ipoib_bridge_final_9`` reads this partition's final views.
