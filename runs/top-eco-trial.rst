Top ECO trial: every late register
==================================

This trial widens the functional ECO's clock step of run
top-route-eleventh from the core_clk port registers to every top register
on core_clk. It ran the functional ECO pass alone, in a scratch folder, on
that run's routed top (``5_route.odb`` and its extraction), with the change
in top-eco-trial/eco.patch. The banks' result registers count 40 ps early,
as in the clock stage, since the tree aims them that much late on purpose.
A delay buffer is taken out when every register below it is more than
20 ps late of the registers' mean and none comes out more than 20 ps early.
The trial was not carried through the swap pass, the final stage or
sign-off, so it gives no signed-off figure.

::

    eco: 174 core_clk port registers from -9.2 to +56.5 ps of the registers' mean 382.6 ps at SS; 10680 registers in all
    eco: 9 clock delay buffers taken out for the port registers: clkbuf_balance210 (16.0 ps above 2 registers), clkbuf_balance207 (19.0 ps above 5 registers), clkbuf_balance583 (25.4 ps above 5 registers), clkbuf_balance359 (28.1 ps above 9 registers), clkbuf_balance139 (24.6 ps above 30 registers), clkbuf_balance208 (16.2 ps above 3 registers), clkbuf_balance550 (31.7 ps above 3 registers), clkbuf_balance209 (15.9 ps above 6 registers), clkbuf_balance564 (27.7 ps above 6 registers)
    eco: cells added 4, resized 4, moved 0, removed 9
    eco: incremental detailed route done in 806 s, 0 DRC markers
    eco: after ECO, ss setup -3.9 ps (TNS -3.9), hold 4.8 ps (TNS 0.0)
    eco: after ECO, ff setup 174.7 ps (TNS 0.0), hold 0.9 ps (TNS 0.0)

The clock arrivals were then read at SS in an openroad session of the
project's own, with the functional SDC, the 5% derates and the pass's
extraction, midway between early and late, as sign-off's port skew reads
them. They are not sign-off's figures.

.. list-table:: The trial against run top-route-eleventh, core_clk at SS (ps)
   :header-rows: 1

   * - Figure
     - Run top-route-eleventh
     - Trial
   * - Port registers against the registers' mean, latest
     - +41.9 (sign-off)
     - +19.0
   * - Port registers against the registers' mean, earliest
     - -9.2
     - -9.0
   * - Latest top register, midway
     - 434.5 (bank 4's ``port_readout``)
     - 429.2 (bank 1's result registers)
   * - Setup after the functional repair
     - +0.1
     - -3.9 (``u_regs.response_rdata[10]``)

The wider step keeps 25 ps of the port skew's limit in hand, against
2.5 ps, and takes bank 4's late port registers in, but leaves the flat
spread almost where it was: the latest registers are now the result
registers that the tree aims late, and the earliest are unchanged. It costs
setup on one AHB response path, which the swap pass may take back. Whether
to adopt it is open. The flat spread needs the early side raised as well,
or the result registers' useful skew given up.
