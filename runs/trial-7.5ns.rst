Trial at 7.5 ns
===============

Run 49 times the routed layouts of release 2.1 at the clocks of release 3.0, ``clk`` at 7.5 ns
and ``reg_clk`` at 15.0 ns, before any change to the RTL or the flow. Both revisions were built
again from a clean clone of 8c79d59 with ``make final eco`` on 4 threads (3 minutes 43 seconds),
and their final DEFs are those of runs 47 and 48 (sha256 ``0fc253b9...`` and ``54895349...``).
Timed by sign-off with its own constraints at 8.0 ns, the rebuilt base gave setup +0.386 ns and
hold +0.020 ns, and its power check 70.297 mW, the figures of release 2.1. In a
copy of that tree the functional constraints of both revisions, the design file and both limits
files were replaced by those of release 3.0, and the sign-off command's timing checks ran on each
(``signoff run ... --only timing``). The port budgets stay on the mean clock arrival, as in every
release.

Only setup in the functional mode at the slow corner fails. Hold does not depend on the period,
and the worst hold slack stays at +0.020 ns (shift mode, fast corner, ``s_axi_awaddr[2]`` into
the register file)::

    FAIL  slack        41 of 42 items passed, 263 s
            fail setup/func/slow_1p08V_125C: -0.11378 ns (at least 0), u_bank[3].u_memory/u_sram/B_DOUT[0]
            to u_bank[3].u_memory/read_data[0]$_DFF_P_/D; 247 of 24488 endpoints miss, by 14.81 ns in all

The failing endpoints by class of path, the ECO revision in the last columns:

====================  =========  ===========  =========  ===========  ==================================
class                 base,      base, worst  ECO,       ECO, worst   worst path
                      failing    ns           failing    ns
====================  =========  ===========  =========  ===========  ==================================
bank reads            244        -0.114       244        -0.114       ``B_DOUT`` into its output register
wide butterfly        2          -0.061       1          -0.061       ``sine_sum`` to ``pair_values``,
                                                                      ``pass_register`` to ``sine_sum``
twiddle engine        1          -0.002       0          +0.002       ``factor`` to ``real_by_real``
carrier input         0          +0.731       17         -0.323       ``carrier_ready`` from the south
                                                                      pin to the output registers
all                   247        -14.81 TNS   262        -17.11 TNS
====================  =========  ===========  =========  ===========  ==================================

Every other class keeps its slack less 0.5 ns: the weight memories' reads +0.083 ns, the narrow
butterflies +0.077 ns, the equalizer +0.233 ns, the port paths of the base +0.384 ns and the
clock-gate enables +1.220 ns. The plan's first look had the same classes at the slow corner.

Causes, and what release 3.0 does about each:

* A bank read is the SRAM's 6.96 ns access with its derate, the output register's setup and the
  uncertainty, with the register clocked with the macro. That leaves -0.03 ns at best, so no
  amount of repair can close it. The DOUT registers of each bank get a clock 0.30 to 0.45 ns
  later than the bank's clock pin at the slow corner (specification, "Clocks and resets").
* The wide butterfly's shift-add trees end in 33-bit carry chains, and its output pairs add two
  such sums again. The twiddle engine's products end in the same kind of chain. The twiddle
  engine's chain is shortened in the RTL without a cycle more. The wide butterfly's was too at
  first, but that form could not be proved against its netlist in CI, and synthesized at 7.5 ns
  the wide butterfly of release 2.1 meets timing ("Release 3.0").
* ``carrier_ready`` reaches the ECO revision's south pin about 0.8 mm from the carrier output's
  registers, which the base places at the top of the lower west region. Its route and fanout
  are sized in the base against the ECO's budget, and the ECO stage takes out the inverter pairs
  of the old east route.

Figures from this run are in the runs table (run 49) and in the tables of "Release 3.0".
