eth_port rebuilt for the FE-terminated frame mend (ECO 5, failed)
==================================================================

The receive deskew changed at commit e903350 (review finding R20): an error code counts as a
control byte in the word before a lane's start mark. The partition was rebuilt from synthesis
with ``make eth_port-final eth_port-final-views FLOW_THREADS=8`` at e903350, with the scripts
of ``eth_port_eco_4``. It completed, but missed two targets that ``eth_port_eco_4`` met, and
was replaced by ``eth_port_eco_6``.

Stages
------

=====================  ====================================================================
stage                  figures
=====================  ====================================================================
synthesis              chip area 7,139.3 um2 (7,135.0 on ``eth_port_eco_4``)
detailed route         0 violations
ECO                    202 endpoints under 6 ps of hold at FF (scan inputs 3 ps); every
                       signal net routed again from its guides, 0 violations after
                       1 h 13 min on eight threads
forwarded clock trim   worst window slack 4.1, 5.3, 6.4, 4.5 ps by lane after the trim
final                  35,275 cells; stage report setup +4.1 ps (SS), hold -0.4 ps (FF)
=====================  ====================================================================

What failed
-----------

``signoff run signoff/eth_port.toml --only slack`` at 58d29c2::

   FAIL  slack        43 of 45 items passed, 273 s
         fail hold/func/FF: -0.000373 ns (at least 0), u_tx_path.u_staging_ctrl.pair_data[60]$_DFF_P_/QN
         to u_tx_path.u_staging_ctrl.write_buffer_data[316]$_DFF_P_/SI; 1 of 16324 endpoints miss

The ECO had held scan inputs to 3 ps before routing the nets again, and this one lost 3.4 ps
in the new routes.

``make measure MEASURE_LEVEL=eth_port`` gave 39 passed and 1 failed::

   FAIL  core_clk skew, with SRAMs                                       152.3   limit 100, 1 SRAM clock pins

The tree stage hangs the staging SRAM's clock pin on the tree net above its nearest free
leaf, about 40 ps before that leaf's output. Here the nearest leaf was a balance delay buffer
that drives only clock gates::

   cts: u_tx_path.u_staging.u_macro/clk on clknet_leaf_12_core_clk, 42.1 ps before leaf delaybuf_13_core_clk 5.1 um away

The registers behind those gates arrive about 130 ps later, so the SRAM was clocked at
132.4 ps against registers up to 306.8 ps at SS (220.2 against 303.8 ps on
``eth_port_eco_4``).

Fix
---

Commit 50b2593: ``cts.tcl`` takes only leaves that clock registers themselves, and
``eco.tcl`` holds scan inputs to 5 ps. The partition was built again from the tree stage
(``eth_port_eco_6``).
