Release 1.9
===========

Release 1.9 of zapateado_dec mends two faults of the APB bridge under
resets of one domain alone and lays the mended RTL out again from
synthesis, in release 1.6's frozen outline and pins. The block variant of
the sign-off reads SIGNOFF PASS, the density variant stays open on TM2.c
alone, and the register clock skew of the new layout meets release 1.6's
target again.

Faults and fix
--------------

A write could end with PSLVERR and still take effect (review row R98).
With pclk stopped and no transfer open, an ``rst_n`` pulse cleared the
ready flag, but the pclk side's synchronizer was not clocked. When pclk
restarted 1 to 6 clk cycles before edge T_INIT, a write in the first pclk
cycle launched on the stale flag, the pclk side withdrew it with PSLVERR
once the flag's fall crossed, and the clk side, ready by then, carried it
out. Two sides decided one request. The pclk side now withdraws only on a
flag sampled at or after the launch edge, and the clk side arms only after
it has been ready for 8 cycles and has seen ``req`` low since. A low flag
sampled after the launch means that the clk side became ready after the
request rose, so it never arms for it. After a withdraw the next launch
waits three pclk cycles, so that an acknowledge raised for the withdrawn
request has fallen before ``ack`` is sampled again.

A read answered just before ``rst_n`` fell returned the reset value (R99).
The clock-gate wrapper opened every gate while its domain's reset was
asserted, so the read data reloaded from the register file in reset at a
clk edge unrelated to the pclk edge that loads ``prdata``, on a path that
the crossing's exception leaves without a hold check. ``drop`` was cleared
by the same reset while the pclk side read it. The same term reloaded the
holding registers at every pclk edge during ``presetn`` (R100). The wrapper
takes a parameter that keeps a gate shut during reset, which the bridge's
holding and read-data gates use, and ``drop`` takes no reset. The reasons
of the func constraints' exception and of the sign-off's ``qualified``
crossing now state this, and the crossings check passed on the new
netlist (6 of 6).

Tests
-----

``make bench-apbresets`` fails on release 1.8's bridge at the first
read-back, and with the restart part left out at the first answered cut
read::

   BENCH FAIL cycle 2419 APB transfer 2 (stim line 11, cycle 2399, read 0x00c) prdata expected 0x0000000a actual 0x00000008 (mask 0xffffffff)
   BENCH FAIL cycle 13970 APB transfer 36 (stim line 63, cycle 13949, read 0x00c) prdata expected 0x00000007 actual 0x0000000a (mask 0xffffffff)

``make unit-apb`` fails on it at seed 1 with::

   apb_unit: FAIL 22954.549 ns: transfer 65 (write 0x01c) ended with PSLVERR at edge 2, but its write of a46e89d6 was carried out
   apb_unit: FAIL 36768.215 ns: transfer 103 (read 0x01c) returned 00000000, but the register held 00000007 at the strobe

On release 1.9 the apbresets run passes on the RTL at both clk periods
and on the routed netlist, and the unit testbench passes 50,000 transfers
in each simulator.

``make fault-bench-apbresets`` and ``make fault-unit-apb`` repeat the
failures on release 1.8's bridge (``tests/faults/apb_release_1_8_bridge.patch``),
and the unit testbench also fails on the present bridge with the withdraw
allowed in the cycle after the launch. The sign-off's fault of the stale
request acknowledge follows the new lines and still fails the resets run
(``pready still 0 at pclk edge 4 after the restart``). Every committed case
passed on the mended RTL, and the locked testbench is unchanged.

Sign-off runs
-------------

On a fresh clone of a8a8e41, ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` exited 0 after 1,469 s. The block variant's run
ended with::

   PASS  drc          3 of 3 items passed, 824 s
           note: density was not checked
   PASS  routing      6 of 6 items passed, 1111 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zapateado_dec-block: 31 passed; not applicable: lock, levels, record

The density variant ran beside it::

   OPEN  drc          3 of 4 items passed, 977 s
   SIGNOFF PARTIAL zapateado_dec-density (not signed off): 0 passed; open: drc; ...

Every step after the sign-off command passed: release 1.6 rebuilt from
1b9a977 equal to ``eco/release_1_6.txt`` (DEF 9e92a22bedf7, GDS
3fabd99a3358, five figures), the own checks, halfscale, steps_lanes2 and
apbresets on the routed netlist, ``check-idle-pins`` (985,260 idle
pin-cycles, 0 used), the fill round and both its faults, the stage
comparison (within 0.062 ns) and its fault, the clock figures, the power
breakdown (8.6108 mW) and the joint-state power (14.213 mW) with their
faults, and ``check-topmetal2`` with its fault.

``signoff run signoff/zapateado_dec.toml --release --out
build/signoff/release19`` on the same clone passed 32 checks in 1,072 s,
the record 18 of 18 among them, with no pending item and no stale row::

   PASS  drc          3 of 3 items passed, 767 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zapateado_dec-block: 32 passed; not applicable: lock, levels

Before and after
----------------

==================================  ======================  ======================
Figure                              Release 1.8             Release 1.9
==================================  ======================  ======================
Setup slack, slow corner            +1.629 ns               +1.541 ns
Hold slack, fast corner, func       +0.079 ns               +0.078 ns
Workload power                      8.392 mW                8.611 mW
Same, memories at joint states      13.994 mW               14.213 mW
Static IR drop                      0.063 %                 0.099 %
Register clock skew, slow corner    0.275 ns                0.221 ns
Port-register skew                  0.110 ns                0.085 ns
Cells in synthesis                  32,394                  32,777
Cells placed                        43,489                  44,527
Cell area                           772,867 um2             783,322 um2
Scan chains                         774 x 7 and 773         775 x 5 and 774 x 3
Mutants, all and control            29 of 30, 19 of 20      29 of 30, 19 of 20
Coverage, lines and branches        99.6 %, 98.6 %          99.6 %, 98.7 %
DRC markers, LVS                    0, clean                0, clean
==================================  ======================  ======================

The new placement and clock trees draw 0.22 mW more in the sign-off's
workload. The register clock skew is 0.221 ns, under release 1.4's
0.248 ns that release 1.6 set as its target, so the project's pending row
``clock_skew`` is taken out. The sign-off's mutant draw again leaves
mutant 1 (``u_dec.u_cg_operand`` held closed during reset) and the
control mutant of ``dl0_enable``, so the pending row ``mutants`` stays,
with ``make check-idle-pins`` standing in.

Layout
------

==========  =================================================================
File        SHA-256
==========  =================================================================
final.def   ac832cdb710aeb8d87cb6934c309ef2274ea59fc555a1852e15b7bb919138157
final.gds   f1196bba45c4bc073aed642fda2fd2c992eb1c7662bfa9067d35d9668b7cc340
==========  =================================================================

The working copy's layout of the same code has the same digests, and the
clone's views equal the committed ones (``rebuilt`` 5 of 5). The layout is
a full run of the flow with no ECO. The fill round's trial edit named a
synthesized cell of release 1.8's netlist and now takes ``_28327_``, the
synthesized cell nearest to spare group g20. ``make check-floorplan`` on
the placed layout read 57 spare groups, the farthest logic cell outside
the macro channels 192.0 um from a group, and 449 logic cells in the
channels, up to 332.2 um from one. ``make spare-reach`` at +1.541 ns gives
185 um at the worst path and 175 to 490 um by stage.

What went unchecked
-------------------

- The locked testbench cannot tie a read-back to the outcome of the
  transfer before it, so the apbresets case holds each transfer to the
  bridge's own outcome where the interface allows two. The unit testbench
  checks the tie, against its own register file and a 40-cycle
  initialization.
- Four guards of the bridge change no port in the unit testbench at the
  rated clocks with wires of no delay: the wait for the previous
  acknowledge, the three cycles after a withdraw, the holding gate shut
  during ``presetn``, and arming 8 cycles after T_INIT rather than 2. Their
  need rests on the constraints' one-period bound on each crossing path.
- The fifth pclk edge after a restart within one clk cycle after edge
  T_INIT was read from a sweep of 48 restarts with a copy of the bench
  whose bound was relaxed (6 at the fifth edge, restarted 0.8 to 9.4 ns
  after T_INIT, 42 at the fourth). That copy is not committed.
- The whole sign-off leaves the kit's extra DRC rules out above 10,000
  cells. They ran on their own on the same GDS with no marker
  (runs/drc_extra_rules.rst, section Release 1.9).
- Carried over: the floating fill extracted as grounded, ``check-idle-pins``
  on two cases only, the SRAMs as black boxes in DRC and LVS, the density
  windows across the block's edge.
