vpu_slice clock tree 1: bounded skew against the SRAMs' hold
================================================================

The slice's tree has 2,249 sinks on ``clk``: 2,243 scan flops, 18 clock gates and the clock pins of the four SRAMs.
The SRAMs' inputs need 0.80 to 0.91 ns of hold at the slow corner, and each is driven straight from a register, so
the place of the SRAM clock pins in the tree decides how many hold buffers the slice needs. We built the tree twice
on the placed slice of 23:30 UTC, with the leaves limited to 8 sinks (Liberty's fanout limit) and the repair of
``cts.tcl`` after it (constraints read again with the tree built, setup repair, then hold repair at the slow and
fast corners with a margin of 0.1 ns). The figures are at placement parasitics, after that repair.

Without a bound the tree builder spends skew on timing. It clocked the four SRAMs about 1.0 ns ahead of the
registers, which clears nearly all of their hold, but it spread the registers over 1.14 ns::

    Latency 596.7 - 1738.5 ps, skew 1141.8 ps, largest slew at a register 84.9 ps, wire 64342 um
    Inserted 110 hold buffers.

With the skew bounded to 150 ps the SRAM clock pins arrive with the registers around them::

    The tree of clk has a skew of 146.2 ps, and routing may add 37.6 ps. That passes -max_skew.
    Latency 1086.3 - 1232.5 ps, skew 146.2 ps, largest slew at a register 84.6 ps, wire 62370 um
    Inserted 1173 hold buffers.

=======================================  ========================  ========================
figure                                   no bound                  skew at most 150 ps
=======================================  ========================  ========================
register latency, slow (tree builder)    0.60 to 1.74 ns           1.09 to 1.23 ns
mean register arrival, slow              1.682 ns                  1.172 ns
SRAM clock pins, slow                    0.631 to 0.676 ns         1.156 to 1.211 ns
hold buffers added at the tree           110                       1,177
worst setup slack, slow                  -0.010 ns                 +0.188 ns
worst hold slack, slow / fast            +0.235 / +0.066 ns        +0.193 / +0.081 ns
=======================================  ========================  ========================

We keep the bound. Without it the slice's registers would not share one insertion delay, which the top needs to
lead each slice clock pin by, and sign-off holds the registers on port paths to within 300 ps of their mean arrival.
The bound costs about 1,070 more hold buffers, and all hold buffers together take 3.0% of the standard-cell area
of the routed slice (below), far from the limit of 10%. The plan's fallback, a falling-edge launch of the SRAM
inputs, is therefore not needed.

In the routed slice of 23:45 UTC the tree has a skew of 116.9 ps by the tree builder's count. At the slow corner
with extracted parasitics the SRAM clock pins arrive at 1.110 to 1.144 ns and the registers that capture their
outputs at 1.169 to 1.245 ns, so every SRAM leads its capture registers by 0.05 to 0.10 ns, which the read path
gains. ``flow/vpu_slice/hold_share.py`` counts every cell that hold repair named ``hold<N>`` in the final DEF::

    PASS hold buffers: 1318 cells, 10086 um2 of 335831 um2 standard-cell area (3.00%, limit 10%)

Of these, 1,235 come from the tree stage, 73 from the repair at global route and 10 from the setup repair at
placement. The script was seen to fail on a DEF cut short (``2187 components read, the section declares
151714``), on LEF files without the SRAMs (``2 masters have no size in the LEF files``) and with the limit set
to 2% (``FAIL hold buffers: ... (2.89%, limit 2%)``).

Not looked at here: whether the 150 ps bound is the best trade. A looser bound would save hold buffers on the
SRAM inputs, and the port registers' distance from the mean would then have to be checked by sign-off.
