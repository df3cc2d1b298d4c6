eth_port views 1
================

The partition's abstract and timing views for the top are written from its placed database by
``make eth_port-views``, one OpenROAD session a corner (slow, fast, typical), with the functional SDC read
without the port driver.

Cause
-----

The first views, written with the forwarded clocks defined as generated clocks on ``tx_fclk_0..3``, gave
each of those outputs arcs related to the output itself and no arc from ``tx_clk``::

    pin("tx_fclk_0") {
      direction : output;
      timing() {
        related_pin : "tx_fclk_0";
        timing_type : falling_edge;
        ...
          values("-1275.29980,-1270.59949,-1262.39233, ...

With that view the top's generated clocks ``p<P>_tx_fclk_<L>`` could not be traced back to
``p<P>_tx_clk`` through the partition.

Fix
---

The SDC leaves the generated clocks and the ``tx_data`` window out when ``::timing_model_view`` is set,
which only the view session does. The view then carries the inverting path as an arc from ``tx_clk``::

    pin("tx_fclk_0") {
        related_pin : "tx_clk";
        timing_type : rising_edge;

The sign-off sessions never set the variable, so they keep the generated clocks.

Not checked
-----------

The views come from the placed database with ideal clocks, so their clock-to-output figures carry no
clock tree, and they will move once the partition's tree is built. Whether OpenSTA traces the top's
generated clock through an arc of type ``rising_edge`` was not yet seen in a placed top.
