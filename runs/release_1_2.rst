Release 1.2
===========

Release 1.2 of zapateado_dec cuts the workload power from 19.40 mW to
7.78 mW by the sign-off's power check (typical corner, 1.20 V, 25 C,
activity of the workload run), against the goal of 15.5 mW, at the same
function, outline and pins. Every port stays cycle-exact against the
unchanged model. The layout is new, in release 1.1's floorplan.

What changed
------------

================================  ==============================================
Part                              Change
================================  ==============================================
CIC (lever 1)                     each channel read, advanced by the closed
                                  form of eight steps and written back once
                                  every eight passes, from eight banks of 128
                                  bits with a valid flag each: 24 reads and 24
                                  writes a pass of each CIC memory instead of
                                  136 and 136 (``cic_bit_banks``,
                                  ``cic_block_sums``, ``cic_block_update``)
Delay lines (lever 2)             a filter job reads each word once and takes
                                  every tap it holds: DL0 from 38 to 22 or 24
                                  reads a pass, DL1 and DL2 from 14 to 6
Memory enables (lever 2)          WEN and REN rise only with MEN in an access
                                  cycle, in every wrapper
Clock network (lever 3)           the CIC and the filter engine behind one
                                  gate each near the root, idle for 168 and 64
                                  cycles of a pass; trees of sg13g2_buf_4 and
                                  sg13g2_buf_8 under a sg13g2_buf_16 root,
                                  clusters of 8 at most
Specification                     Block update, the delay-line read scheme, the
                                  enable rule, accesses a pass before and
                                  after, clock trees, starting utilization
Proof                             closed form equal to eight single steps for
                                  every state and input of -1, 0, +1, in CI
Bench                             12 runs: wrapreset and errorphase are new;
                                  the ignored bank flags are a sign-off fault
Own checks                        power breakdown by unit and class; macro
                                  power from the joint enable states, with
                                  access limits; trunk power of a tree
Layout                            new, in the frozen outline, macro places,
                                  pins and pin order; views, stage table and
                                  picture rebuilt
================================  ==============================================

Runs
----

Three layouts of the working copy led to the release. The first, of the
block update and the enable change (run ``r12_block_update`` in
``runs/runs.csv``), drew 8.86 mW but missed two pins' slew limit by 1 % on
a 280 um net that read 1.99 ns on the global routes, inside the old 20 %
repair margin (now 30 %), and its RTL check could not read the banks'
unpacked array or the weight table (now a packed array and functions).
The second added the delay-line reads, the unit gates and the new tree
buffers (7.84 mW), and its design check found 13 bench runs where 12 are
allowed, so the wrap and reset runs were merged. The third
(``r12_layout``) passed every check but ``rebuilt`` and ``record``, whose
files it was to renew.

The release figures come from a fresh clone of 8df4290, the code of the
release, with ``build/`` a link to an empty folder. ``make -j2 signoff
THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt release 1.0 and the new layout
side by side and wrote ``runs/signoff.csv`` in 35 minutes::

   SIGNOFF PASS zapateado_dec: 31 passed; not applicable: lock, levels, record
   base: PASS 5 items equal the record
   5 passed, 0 failed
   power_breakdown: the total agrees with the report's 7.7764 mW
   fault-power-breakdown: the check failed as it must
   accesses a pass within the limits of tests/probes/macro_access_limits.txt
   with the macros at their joint states (6.223 mW): 13.092 mW
   within the limit of 15.5 mW
   fault-macro-energy: the script failed as it must

The clone's GDS (65b8bf9fe6a7...) and DEF equal those of ``r12_layout``.
``lock`` is not applicable in a clone outside the project's workspace;
``signoff lock`` passed in the working copy. The goals check passed with
power_mw 7.78 against its bar of 15.5, and the frozen check with ports,
pins, pin order and outline equal to release 1.0's routed layout. The
sign-off's faults check failed the bench on each planted fault, the
ignored bank flags among them.

``signoff run signoff/zapateado_dec.toml --release --out
build/signoff/release12`` on the same clone passed in 26 minutes, with its
record check comparing the 16 main figures with the ``runs/signoff.csv``
just written::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Commit b10c357 adds that ``runs/signoff.csv`` and records only. On a
fresh clone of it, ``make -j2 signoff THREADS=8`` and then ``signoff run
signoff/zapateado_dec.toml --release --out build/signoff/release`` gave,
in 34 and 24 minutes::

   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels
   base: PASS 5 items equal the record
   5 passed, 0 failed
   with the macros at their joint states (6.223 mW): 13.092 mW

   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels

with the same GDS and DEF as before (65b8bf9fe6a7..., d9ab792a6975...).
The kit's extra DRC rules, outside the whole sign-off, were run on their
own on that GDS: 862 rules, no marker (*The kit's extra DRC rules*).
``bash .ci/run`` passed on a clean clone of b10c357, 12 steps of 12, in
17 minutes.

Power
-----

The breakdown comes from ``make power-breakdown`` on the sign-off's
per-instance tables: release 1.1's from the fresh-clone run of e1f20ab
(*Power of release 1.1 by unit and class*), release 1.2's from run
``full`` above.

=====================  ==============  ==============
Class (mW)             Release 1.1     Release 1.2
=====================  ==============  ==============
macros                          11.77            0.92
registers and latches            3.28            2.81
clock network                    2.97            2.64
clock gates                      0.23            0.21
other logic                      1.16            1.20
total                           19.40            7.78
=====================  ==============  ==============

=====================  ==============  ==============
Unit (mW)              Release 1.1     Release 1.2
=====================  ==============  ==============
clock tree                       2.97            2.64
u_cic_mem0                       2.94            0.13
u_cic_mem1                       2.85            0.11
u_dl_mem0                        2.53            0.48
u_rls                            2.19            2.18
u_dec                            1.04            0.99
u_dl_mem2                        0.90            0.04
u_dl_mem1                        0.90            0.04
u_cic                            0.86            0.50
u_p_mem0                         0.62            0.05
u_p_mem1                         0.62            0.05
u_wz_mem                         0.49            0.07
u_fe                             0.27            0.27
u_out                            0.06            0.06
u_init                           0.06            0.05
u_regs                           0.05            0.05
u_apb                            0.03            0.04
u_imp                            0.02            0.02
u_rst_clk                        0.01            0.01
u_rst_pclk                       0.01            0.00
top                              0.00            0.00
total                           19.40            7.78
=====================  ==============  ==============

Each lever on its own
~~~~~~~~~~~~~~~~~~~~~

The memories' share was measured for each change alone by ``make
macro-energy`` on the RTL of release 1.1 with that change only (the
workload run, four-state simulator, 82,837 cycles, 408 passes). The
columns give the macros' internal power priced from the joint per-cycle
enable states, and as the sign-off's engine prices them, from each pin's
duty as if the pins were independent; the latter equals the sign-off's
tables within 0.03 % wherever both exist (review row R33).

==============================  ===========  ====================
Memories (mW)                   Joint        As the sign-off
==============================  ===========  ====================
Release 1.1                     14.83        11.75
CIC block update alone          8.02         6.24
Enable change alone             14.58        6.93
Both                            7.77         1.43
Both and the delay-line reads   6.22         0.91
==============================  ===========  ====================

The block update saves 6.8 mW of real access energy. The enable change
saves 0.25 mW, because an idle macro with REN high costs 0.44 pJ a cycle,
but the sign-off credits it with 4.8 mW: with MEN and REN the same signal
at duty d, the engine charges d x d. The delay-line reads save 1.55 mW.

The clock network was measured at the tree stage with every gated branch
idle (``make tree-power``, *Clock tree buffers for release 1.2*): on the
placement of the block update, 2.28 mW of trunk with the old buffer set
and 1.81 mW with the new one; on the release layout, with the two unit
gates, 1.54 mW.

Against the joint states
~~~~~~~~~~~~~~~~~~~~~~~~

With the macros' internal power taken from their joint states instead of
the independent duties, the sign-off total of release 1.1 reads
19.40 - 11.75 + 14.83 = 22.5 mW, and that of release 1.2 13.09 mW
(``make signoff`` prints it and holds it to 15.5 mW). Both readings meet
the goal; the sign-off figure is the one the goal is judged on.

Sign-off figures
----------------

=========================================  ================  ================
Figure                                     Release 1.1       Release 1.2
=========================================  ================  ================
Setup slack, slow corner (ns)              +1.421            +1.585
Hold slack, worst (ns)                     +0.064 (fast,     +0.059 (fast,
                                           shift)            func and shift)
Port skew (ns)                             0.140             0.101
Clock skew, registers (ns)                 0.210             0.227
Clock insertion, slow mean (ns)            1.742             2.221
Clock-pin slew, typical (ps)               51                57
Workload power (mW)                        19.40             7.78
Static IR drop, worst rail                 0.105 %           0.114 %
Logic cells in the synthesis               31,823            34,499
Placed cells                               41,226            44,217
Registers                                  5,554             6,542
Cell area (um2)                            697,849           780,477
Starting utilization (outline check)       56.1 %            57.6 %
Wire length (um)                           3,007,232         3,288,622
Scan chains (flops)                        694 or 695        817 or 818
Bench runs, simulation time                10, 20.7 s        12, 30.7 s
Coverage, lines and branches               99.6 %, 98.7 %    99.6 %, 98.7 %
Mutants, all and control                   28/30, 20/20      30/30, 19/20
DRC markers, LVS                           0, clean          0, clean
=========================================  ================  ================

Hold is now 0.059 ns at the fast corner in both modes, 5 ps below release
1.1: the repair keeps 0.1 ns at the flow's own timing, and the tree's
latency grew by 0.48 ns with the smaller buffers and the unit gates.

LEF
---

The new LEF has release 1.1's size and every pin in the same place; only
the pins' antenna data differ, from the new routing. ``diff`` of the two
LEFs without their ANTENNA lines prints nothing; with them it starts::

   $ git show a08cc81:views/zapateado_dec.lef > release_1_1.lef
   $ diff <(grep -v ANTENNA release_1_1.lef) <(grep -v ANTENNA views/zapateado_dec.lef)
   $ diff release_1_1.lef views/zapateado_dec.lef | head -5
   29,30c29,30
   <     ANTENNAMAXAREACAR 7.009995 LAYER Metal5 ;
   <     ANTENNAMAXSIDEAREACAR 31.657707 LAYER Metal5 ;
   ---
   >     ANTENNAMAXAREACAR 8.052179 LAYER Metal5 ;

What went unchecked
-------------------

- The sign-off's power engine takes a macro's enables as independent, so
  its macro figures fall with the square of the duty (review row R33).
  The project's own count of the joint states stands beside it.
- The global route left 9 gcell edges one track over the capacity that
  the layer adjustments leave to the detailed router, none short of real
  tracks, at the west edges of ``u_p_mem1`` and ``u_wz_mem``, the mouth of
  the channel between them. Releases 1.0 and 1.1 had none there; the
  congestion report lists canceller data nets and clock nets of the new
  tree on those edges. Detailed routing ended with no marker. A trial global route with
  the Metal3 and Metal5 adjustments at 0.25 and 0.1 left one such edge, so
  the reserve is not the cause, and keeping cells out of the mouth is left
  to the next layout.
- Glitch power is left out by the power check, whose activity comes from
  a run without cell delays.
- The kit's extra DRC rules are outside the whole sign-off; they were run
  on their own on this GDS (*The kit's extra DRC rules*).
- Two mutants survive: the reset term of a clock gate whose registers take
  no reset, and the DL0 enable held at 1, whose extra reads reach no
  output and which ``make fault-macro-access`` catches by its access
  count.
- No metal fill and no density check; the SRAMs are black boxes in DRC
  and LVS.
