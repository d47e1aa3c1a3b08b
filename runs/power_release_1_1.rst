Power of release 1.1 by unit and class
======================================

Release 1.1 draws 19.40 mW on the bench's workload run. This record splits
that figure by unit of the design and by class of cell. The table comes
from the sign-off run ``full`` on the fresh clone of e1f20ab, the code of
release 1.1, made by ``make signoff`` (*Release 1.1*, Runs). Its power check
computed every instance's power with these settings:

=======================  ================================================
Setting                  Value
=======================  ================================================
Corner                   typical, 1.20 V, 25 C (typ_1p20V_25C), mode func
Wires                    extracted from the routed layout at that corner
Activity                 the run test=workload on the routed netlist,
                         808,950 ns, clk at 102.4 MHz, pclk at 25 MHz
Pins annotated           150,367 of 150,367
=======================  ================================================

The activity comes from a run without cell delays, so glitch power is left
out. The breakdown was made in this working copy from the clone's run
folder::

   make -f scripts/power.mk power-breakdown POWER_RUN=CLONE/build/signoff/full

   power_breakdown: clock network from clk, pclk: 1271 buffers and inverters, 123 clock gates passed
   power_breakdown: tracing the fan-out of 32709 cells without a unit
   power_breakdown: the total agrees with the report's 19.4049 mW
   total_mw 19.404871

``CLONE`` stands for the clone's folder. The netlist is the one that the
sign-off run wrote from the same database (``layout/final.v``). The routed
netlist of the flow (``build/flow/eco/final.v``) gave the same tables.

How cells are counted
---------------------

A cell named ``u_NAME.rest`` belongs to unit ``u_NAME``, so each memory
wrapper has a row of its own, which holds the macro and its tie cells. The
clock network is every buffer and inverter that is reached from ``clk`` and
``pclk`` through buffers, inverters and clock-gate outputs, and it forms the
unit clock tree. Each other cell (the names that the tools made, the 39
gates of the engineering change and the lockup latch) is traced forward to
the named cells and output ports it drives, and it takes the unit that most
of them belong to, an output port counting as top. 32,709 cells of
1.1625 mW were attributed that way, and every one of them reached a named
cell or a port. Fill and antenna cells form the unit physical.

By unit
-------

==========  ======  ==========  =========  ==================  ===============
Unit         Cells  Power (mW)  Share (%)  By fan-out (cells)  By fan-out (mW)
==========  ======  ==========  =========  ==================  ===============
clock tree    1271      2.9736      15.32                   0           0.0000
u_cic_mem0     341      2.9358      15.13                  86           0.0290
u_cic_mem1     295      2.8494      14.68                  18           0.0080
u_dl_mem0      275      2.5284      13.03                 129           0.0148
u_rls        30021      2.1866      11.27               25965           0.5667
u_dec         3823      1.0373       5.35                3322           0.2923
u_dl_mem2      245      0.9030       4.65                  99           0.0053
u_dl_mem1      282      0.8983       4.63                 136           0.0043
u_cic          877      0.8558       4.41                 728           0.2079
u_p_mem0       348      0.6220       3.21                 139           0.0035
u_p_mem1       340      0.6199       3.19                 131           0.0023
u_wz_mem       483      0.4905       2.53                 323           0.0123
u_fe           995      0.2740       1.41                 576           0.0076
u_out          403      0.0563       0.29                 226           0.0007
u_init          47      0.0563       0.29                  35           0.0002
u_regs         507      0.0505       0.26                 367           0.0000
u_apb          353      0.0343       0.18                 239           0.0000
u_imp          203      0.0155       0.08                  98           0.0015
u_rst_clk        2      0.0090       0.05                   0           0.0000
u_rst_pclk       5      0.0067       0.03                   3           0.0045
top             89      0.0015       0.01                  89           0.0015
physical    116947      0.0000       0.00                   0           0.0000
total       158152     19.4049     100.00               32709           1.1625
==========  ======  ==========  =========  ==================  ===============

Each memory row also holds the logic that drives that memory alone, up to
29 uW. The macros themselves draw 11.77 mW:

==========  ==================================  ==========
Unit        Macro                               Power (mW)
==========  ==================================  ==========
u_cic_mem0  RM_IHPSG13_2P_256x32_c2_bm_bist         2.9068
u_cic_mem1  RM_IHPSG13_2P_256x32_c2_bm_bist         2.8414
u_dl_mem0   RM_IHPSG13_1P_1024x64_c2_bm_bist        2.5136
u_dl_mem1   RM_IHPSG13_1P_1024x64_c2_bm_bist        0.8940
u_dl_mem2   RM_IHPSG13_1P_1024x64_c2_bm_bist        0.8977
u_p_mem0    RM_IHPSG13_1P_1024x64_c2_bm_bist        0.6185
u_p_mem1    RM_IHPSG13_1P_1024x64_c2_bm_bist        0.6176
u_wz_mem    RM_IHPSG13_1P_512x64_c2_bm_bist         0.4783
==========  ==================================  ==========

The clock tree, split by the unit that most of the clocked cells below
each buffer belong to, goes mainly to the canceller:

==========  =====  ==========
Unit fed    Cells  Power (mW)
==========  =====  ==========
u_rls         878      1.5505
u_dec         121      0.4429
u_fe           92      0.2888
u_cic          32      0.2245
others        148      0.4669
total        1271      2.9736
==========  =====  ==========

By class
--------

=====================  ======  =============  ==============  ============  ==========  =========
Class                   Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Power (mW)  Share (%)
=====================  ======  =============  ==============  ============  ==========  =========
macros                      8        11.7476          0.0156        0.0047     11.7678      60.64
registers and latches    5555         3.0578          0.2174        0.0038      3.2790      16.90
clock gates               123         0.2069          0.0194        0.0001      0.2263       1.17
clock network            1271         1.5125          1.4601        0.0009      2.9736      15.32
other logic             32708         0.3470          0.8071        0.0040      1.1581       5.97
physical cells         118487         0.0000          0.0000        0.0001      0.0001       0.00
total                  158152        16.8717          2.5196        0.0136     19.4049     100.00
=====================  ======  =============  ==============  ============  ==========  =========

The classes agree exactly with the groups of the sign-off report:
``clock_power_mw`` 3.1999 is the clock network and the clock gates,
``sequential_power_mw`` 3.2790 the registers and the lockup latch,
``macro_power_mw`` 11.7678 the macros, and ``combinational_power_mw``
1.1581 the other logic with the physical cells.

Memory enables
--------------

The table gives the duty of each enable, the fraction of the run in which
it is high, as the run's activity file states it. Every memory clock toggles
2.048e8 times per second, which is 102.4 million rising edges. The
single-port memories have no B port.

==========  ======  ======  ======  ======  ======  ======
Unit        A_MEN   A_WEN   A_REN   B_MEN   B_WEN   B_REN
==========  ======  ======  ======  ======  ======  ======
u_cic_mem0  0.6698  0       0.6698  0.6823  0.6823  0
u_cic_mem1  0.6698  0       0.6698  0.6823  0.6823  0
u_dl_mem0   0.2587  0.0715  0.9285
u_dl_mem1   0.0863  0.0174  0.9826
u_dl_mem2   0.0863  0.0174  0.9826
u_p_mem0    0.0616  0.0321  0.9679
u_p_mem1    0.0616  0.0321  0.9679
u_wz_mem    0.0485  0.9803  0.0197
==========  ======  ======  ======  ======  ======  ======

The two-port wrapper drives ``A_MEN`` with the read enable gated by
``scan_en`` and ``A_REN`` with the read enable itself, and ``B_MEN`` and
``B_WEN`` alike with the write enable. With ``scan_en`` low they are the same
signals. The single-port wrapper drives ``A_REN`` with the inverse of
``A_WEN``, so those two duties add up to 1.

Memory clock energy
-------------------

The Liberty model of each memory gives the internal energy of a rising
clock edge per ``when`` condition of its enables. For the 256x32 macro,
``A_MEN & !A_WEN & A_REN`` (a read) costs 26.006 pJ and
``B_MEN & B_WEN & !B_REN`` (a write) 33.450 pJ. The power engine evaluates a
condition from the duties of its pins as if they were independent. A memory
whose ``MEN`` and ``REN`` are the same signal at duty d is therefore charged
about d x d of the read energy per cycle, not d.

For ``u_cic_mem0`` the clock pins of both ports come to 2.8074 mW:

====  ==================  ===========  ============================  ============  ==========
Port  Condition           Energy (pJ)  Engine duty                   pJ per cycle  Power (mW)
====  ==================  ===========  ============================  ============  ==========
A     MEN & !WEN & REN         26.006  0.6698 x 0.6698 = 0.4487            11.669      1.1949
A     !MEN & !WEN & REN         0.302  0.3302 x 0.6698 = 0.2212             0.067      0.0068
B     MEN & WEN & !REN         33.450  0.6823 x 0.6823 = 0.4655            15.571      1.5945
B     !MEN & WEN & !REN         0.504  0.3177 x 0.6823 = 0.2168             0.109      0.0112
====  ==================  ===========  ============================  ============  ==========

Power is the energy per cycle times 102.4 MHz. The other pins add
0.0879 mW by the same rule, which makes 2.8953 mW, exactly the internal
power of the table. Charged per cycle, a read costs 26.006 x 0.6698 =
17.420 pJ (1.7838 mW) and a write 33.450 x 0.6823 = 22.822 pJ (2.3370 mW),
4.1208 mW in all, so the table is 1.313 mW low for this macro.
``u_cic_mem1`` has the same enables and the same shortfall.

For ``u_dl_mem0``, the 1024x64 macro, the engine takes ``MEN`` 0.2587,
``WEN`` 0.0715 and ``REN`` 0.9285 as independent. In the design ``REN`` is
the inverse of ``WEN``, and every write falls in an enabled cycle, because
the FIR engine raises its write only with its enable and the initializer
raises both. The real share of each condition then follows from the
duties alone:

==================  ===========  ===========  ==========
Condition           Energy (pJ)  Engine duty  Real share
==================  ===========  ===========  ==========
MEN & !WEN & REN         91.827      0.22301     0.18716
MEN & WEN & !REN        110.919      0.00132     0.07154
MEN & WEN & REN         118.110      0.01718           0
!MEN & !WEN & REN         0.436      0.63902     0.74129
!MEN & WEN & REN          2.110      0.04924           0
!MEN & WEN & !REN         0.496      0.00379           0
==================  ===========  ===========  ==========

The engine's duties give 23.040 pJ per cycle, 2.3593 mW. With the other
pins (0.1522 mW) this is 2.5115 mW, again exactly the table's internal
power. The real shares give 25.446 pJ per cycle, 2.6056 mW, so the table
is 0.246 mW low.

The three memories checked account for 2.87 mW that the table does not
charge, so the workload power of release 1.1 is nearer 22.3 mW than
19.40 mW. The sign-off figure stays as the engine gives it.

What was not checked
--------------------

- The other five memories were not worked out. Their enables are not the
  same signals, and whether every write of ``u_dl_mem1``, ``u_dl_mem2``,
  ``u_p_mem0``, ``u_p_mem1`` and ``u_wz_mem`` falls in an enabled cycle was
  not read from the RTL. ``u_wz_mem`` holds ``A_WEN`` high for 98% of the
  run.
- The per-cycle figures take the enables as stable at each rising clock
  edge, which the simulation without delays gives but was not checked
  against a simulation with delays.
- Cells that feed many units, such as the trees of ``scan_en`` and the
  resets, go wholly to the unit with the most sinks.
- Glitch power is left out, as the sign-off notes.
