zapateado_dec design review
===========================

The plan was reviewed twice before the rtl was written, each time from the
requirements and the plan alone. The first review (R1 to R14) worked
ordinary operation, limits and mode changes, and the budgets. The second
(S1 to S5) worked the canceller's arithmetic over long runs and the
impedance cutoff. M1 and M2 were found later by the reference model's long
checks. Every finding below held for the plan as it stood, and
the specification now contains its fix. The last column names the bench
run (``+test=NAME``) or model check that shows the case.

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R1            The delay lines had no write position. A         serious     The pass number is kept modulo 2048 and every        bench ``sine``, against
              channel's FIR branch gets one sample every                   line is circular with a power-of-two length; its     the model
              128 passes, always at the same 7-bit pass                    position comes from the pass number's upper bits.
              number, so each sample overwrote the last.
R2            Steady impedance makes x orthogonal to           serious     The 1/λ scaling stops in a direction once its        model check (a); unit
              (0,0,0,1,-1,0). P grows by 1/λ each update                   diagonal reaches P_MAX; entries saturate at 32       testbench at m = 6 and 10
              along it until it overflows and γ turns                      bits; γ can never fall below λ (see S2).
              negative.
R3            Settings applied at slot 0, but channel 0 is     serious     The frame boundary is channel 0's prediction, and    bench ``midframe``
              predicted in slot 127, so its prediction and                 every channel carries its settings from
              update used different settings.                              prediction to update.
R4            A new EOG selection had no recent outputs of     serious     A second regressor set follows the staged            bench ``midframe``
              its channels, so channels ahead of them                      selection for a whole frame before the switch.
              regressed on stale values.
R5            presetn in mid-handshake could clear the held    serious     Four-phase level handshake; the holding registers    bench ``resets``
              address and data while the clk side still saw                take no reset and change only while request and
              the request, writing 0 to address 0.                         acknowledge are both low.
R6            rst_n alone left PREADY low for the whole        moderate    A ready flag crosses to pclk; while it is low the    bench ``resets``
              reset, because nothing told the pclk side.                   APB slave ends every transfer with PSLVERR.
R7            A registered m_axis_tready showed a taken word   serious     tready drives the output register's load directly;   bench ``stalls``
              a second cycle, so the host took it twice. A                 a full queue drops the newest sample, counts it
              full queue had no rule.                                      and flags STATUS.
R8            Latency under backpressure varies, and a bench   moderate    L is defined for samples presented with the queue    every bench run
              that printed it only when constant hid this.                 empty; every run prints it and fails if it varies.
R9            The canceller's tap write-back could overwrite   moderate    Each writer uses the bit mask on its own fields.     bench ``impedance``
              an impedance word written between its read and
              its write.
R10           Three 1024x64 macros with 20 um halos need       serious     Neighbours 10 um apart, halos on pin sides only;     floorplan check in CI
              2,433 um, wider than the core that 0.5 mm² of                u_wz_mem moved into the band's east end; south
              cells gives; the south strip had no pin                      pins west of the P strip; a fallback for a
              channel.                                                     narrower core.
R11           The core was to be sized before the lane count   moderate    Trial synthesis at 1, 2 and 3 lanes comes first.     run record of the trial
              was chosen; one lane moves utilization by                                                                         syntheses
              about 1.2 points.
R12           Hold into the SRAM inputs is 1.05 ns at the      moderate    SRAM clock pins tapped ahead of the register tree;   placed and routed timing
              slow corner for DIN and BM, about 825 pins.                  delay cells counted otherwise.                       at both corners
R13           The locked cell bar of 60,000 lets synthesis     moderate    None: the bar is a ceiling at twice the estimate     cell count in every run
              hold up to 90,000 cells.                                     because settings alone move the count by half. The   record
                                                                           size target stays 30,000 cells through MUL_LANES.
R14           u_dl_mem0 takes 12 writes a pass, not 8.         minor       Corrected to 52 of 200 cycles.                       schedule table
S1            With steady impedance one diagonal reaches       serious     Entry (i, j) is scaled by s_i s_j, where s_i is      model check (a); unit
              P_MAX and the plan's rule stops the 1/λ                      λ^-1/2 while P_ii is below P_MAX and 1 otherwise.    testbench at m = 6 and 10
              scaling for all 21 entries. The EOG gain then                The EOG entries keep forgetting and P stays
              falls as 1/n, and after minutes a change of                  positive definite.
              coupling takes minutes to relearn.
S2            Rounding can make P indefinite (stored 0, 1, 2   serious     If any diagonal is 0 or negative, or xᵀPx is         model self-test; unit
              for exact 0.4, 0.8, 2.4). A blink then gives                 negative, the update writes P = δI, keeps w, sets    check of the canceller
              xᵀπ < 0, γ is floored, P11 runs to negative                  STATUS.P_RESET and counts the event.
              saturation and the gain changes sign until a
              restart.
S3            While a channel outputs d (canceller disabled,   serious     No update while a channel is bypassed. Both ways     bench ``midframe``;
              or an EOG channel), w += ke still runs with                  out of bypass (ENABLE rising, an EOG switch)         model
              e = d, and w drifts (w0 near 7.8 for 0.5 after               restart every channel.
              4 s).
S4            A restart written with a new EOG_SEL took        serious     The EOG switch itself restarts every channel, and    bench ``midframe``
              effect a frame before the switch, so the first               every setting staged while a selection is pending
              frame trained on the old EOG channels (output                waits for the switch boundary.
              -38,000 for about 2,000).
S5            No single acceptance cycle decided a word's      moderate    fe_imp_ready is low in pass cycles 120 to 133 of     bench ``impedance``
              frame: with older words queued, a word                       every pass, the FIFO drains in the free WZ cycles
              accepted at the planned cutoff reached memory                before it, and the canceller reads the word at slot
              after the canceller's read.                                  cycle 5. A word accepted by edge S + 120 counts.
M1            At m = 4 the canceller's memory is 16 samples,   serious     The legal range of m starts at 6; smaller writes     model check (a); bench
              shorter than an EOG artifact, so P becomes                   store 6 and set CFG_ERR. δ was raised to 7 x 2^27    ``midframe``
              nearly singular and rounding made xᵀPx negative              to keep the P_MAX run short; R23 lowered it to
              in one update in ten (model, 6000 updates).                  2^27.
M2            With z0, z1, z2 as regressors an impedance       serious     The regressor holds the level z0 and the steps       model check (d)
              step left the unexcited directions off the                   z0 - z1 and z1 - z2, so steady impedance leaves
              axes of P; cross terms kept the half scaling                 exactly two axes unexcited and the per-index limit
              and the weights drifted to ±8 in 90 frames.                  stops only those.
============  ===============================================  ==========  ===================================================  ==========================

Reviews after RTL freeze
------------------------

The signed-off block (layout, constraints, floorplan, clock plan, flow and
run records) was read again against the specification after the first
whole sign-off, which gave R15 to R19. R20 to R22 were found by the
layouts and sign-off runs that followed the fixes, and R23 by the bench's
new runs. R24 to R28 came from the fix of R23 in release 1.1: its model
study, its tests and its engineering change. Each finding below names
the failing case, its fix at the cause, and the test or run that shows it.

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R15           A transfer is open when pclk stops; rst_n        serious     The clk side acknowledges a request that is still    bench ``resets``
              pulses and initialization ends while pclk is                 up once it is ready but was never armed, with a
              stopped. The clk side never arms (it never saw               ``drop`` flag; the pclk side ends the transfer
              req low while ready) and the pclk side never                 with PSLVERR, prdata unchanged (Interface, Where
              saw the ready flag fall, so pready never rises.              requests meet).
R16           The canceller's P reset (update step 8) was      serious     A unit testbench of ``rls_canceller`` loads an       ``make unit-rls`` in CI;
              checked by no committed test: no port sequence               indefinite P (the S2 case and q < 0) and a           faults ``fault-unit-rls``
              of the top reaches it, and the claim rested on               negative diagonal, runs updates and compares the     and ``mutant-unit-rls``
              a harness outside the repository.                            P, tap and weight writes and the P-reset event
                                                                           with the model.
R17           Surviving mutants were listed without a better   moderate    Better tests catch armed's hold branch (resets),     sign-off mutants; run
              test or an argument.                                         the entry 14 lane load (steps, whose pulse the       record of the bench
                                                                           probe checks) and the P-reset event (fullscale).
                                                                           A_REN held at 1 and the FIR's negative limit are
                                                                           shown from the specification and the filter
                                                                           coefficients to change no port.
R18           The kit's extra DRC rules were never run on      moderate    Run once on the final GDS; result and reasons in     run record of the extra
              the layout (left out for a design of this                    the run record.                                      DRC rules
              size).
R19           The layout went into detailed routing with 3     moderate    Rail vias two cuts wide under the straps, memory     run record of the global
              overflowed global-route edges, under the                     pin edges just past a line of the router's grid,     route overflow
              TopMetal1 straps and at memory pin edges.                    routability-driven placement: no overflow.
R20           The floorplan sized the die from the netlist,    moderate    The floorplan takes the frozen outline; only the     sign-off goal
              so the RTL fix of R15 grew it to 2458.56 x                   starting utilization follows the netlist (56.1%).    ``die_area_um2``;
              1644.30 um, past the frozen outline.                                                                              floorplan check in CI
R21           Rows 1.7 um above a memory (after R19 moved      moderate    Rows end 2.5 um short of every memory above and      sign-off ``drc``
              it) broke NW.b1 at the memory's edge.                        below, and 5 um at its sides.
R22           A clock gate's enable net missed the slew        minor       repair_design keeps 20% of the slew and load         sign-off ``electrical``
              limit by 0.13 ns after routing; placement                    limits in hand, at placement and again on the
              had judged it under the limit.                               global routes.
R23           After a restart, the first update with a steady  serious     delta is 2^27 (release 1.1). The rounding error of   bench levels, which fails
              impedance level abs(z0) above about 14,700                   r times delta stays below 1/x3^2, with a margin of   with the release 1.0 delta
              stored a negative P33, so the next update reset              0.49 at full scale (specification, Update). No       (sign-off fault); R23
              P, and the channel could loop between delta I                impedance word leaves P33 at or below 0 at m = 6,    delta study
              and a reset while its EOG regressors stayed                  10 or 15 (13,621 words before).
              small (release 1.0, midframe run: 18 resets on
              nine channels, at any m).
R24           The P resets from q < 0 that the long-check      moderate    The delta of R23 keeps the gain below 22.8 after     R23 delta study; bench
              signals gave after a restart were taken to come              delta I, and the long checks give no such reset at   fullscale
              from the rounding of k. They come from its                   m = 6. Resets after long operation, along a weakly
              limit of 32: after delta I the gain reaches                  excited direction and for a regressor beyond the
              half of sqrt(delta/lambda), 60.3 at 7 x 2^27,                bound remain possible (specification, Update).
              and a clipped gain leaves P indefinite.
R25           Bench runs timed to an internal event pass       moderate    A probe top around the unchanged bench watches the   make probe-events in CI;
              unchanged when the schedule moves: the rst_n                 RTL and fails the steps, fullscale, levels, resets   fault-probe-events
              pulse of the P_MAX run was placed from a trace               and impedance runs when their events are not
              of the RTL, and the bench may not look inside                reached.
              the design.
R26           With delta at 2^27 the top-level bench can no    moderate    The unit testbench reaches P_MAX and holds it at m   make unit-rls;
              longer reach P_MAX (133 updates at m = 6), so                = 6 (from delta I) and m = 10, in both simulators.   fault-unit-pmax; make
              the limit and the half scaling of update step 7              Since release 1.4 the top-level run halfscale        bench-halfscale,
              lost their port-level test.                                  (P_MAX in 26 updates at m = 6, then impedance        fault-bench-pmax and
                                                                           steps) shows the half scaling at the sample port     probe-events (CI)
                                                                           and reads P_RESETS and STATUS; it is outside the
                                                                           sign-off's twelve runs.
R27           A gate that the engineering change took from     minor       The change gates the data with the register's        make eco-equiv; sign-off
              the register of init_busy inverted the                       output directly. The equivalence check found the     equiv and rtl
              memories' data during initialization: synthesis              fault in the first patched layout.
              keeps that register, which resets to 1, as its
              complement.
R28           long_checks.py --quick fails check (a) at m =    minor       Open. The full run passes and is the one recorded;   model checks record
              10 with either delta: its run is too short for               the quick option is listed as failing.
              P00 to grow by half of 1/lambda, and at 2^27
              too short to reach P_MAX.
============  ===============================================  ==========  ===================================================  ==========================

Release 1.2 power recovery
--------------------------

The plan of the power recovery (a CIC block update over eight passes, fewer
delay-line reads and memory enables raised only for used data, and the
clock network) was reviewed before its RTL was written, from the
requirements, the plan and the released specification and interface alone,
and the plan was corrected for R29 to R32. R33 came from
the power breakdown of release 1.1.

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R29           After a reset the banks hold old vectors, and a  serious     A valid flag per bank, cleared by rst_n and set      make proof-cic-block and
              stored bit can only mean +1 or -1, so with                   when the bank is written. A bank whose flag is       fault-proof-cic-block in
              banks taken as they stand 112 of 128 channels                clear enters the closed form as a step with x = 0,   CI; bench wrapreset;
              get a wrong first update. Deciding the missing               which leaves a zero state at zero (specification,    sign-off fault
              passes from f fails too, because f wraps at                  Block update).                                       cic_bank_flags_ignored
              2048 and pass 2048 would drop the bits of
              passes 2041 to 2047.
R30           The saving was estimated by scaling the CIC      serious     B = 8, and each lever measured on its own: the       runs/release_1_2.rst;
              pair's power with the access count, without the              sign-off power check before and after, and the       sign-off goal power_mw;
              access energies. Read consistently, B = 4                    project's own count of the macros' joint pin         make macro-energy
              leaves the total at or above 15.5 mW, and the                states.
              delay-line lever had no figure.
R31           Eight banks were counted as seven: with seven,   minor       Eight banks of 128 bits, written in the first cycle  bench, every run
              writing vector f at the start of pass f                      of their pass. Synthesis keeps 112 bits of each,     cycle-exact; bench
              overwrites vector f - 7, which the channels                  because the bit of a channel's own update pass       errorphase; sign-off
              updated in pass f still need.                                always comes from the pass vector.                   fault
                                                                                                                                cic_early_vector_banked
R32           Choosing the clock tree's cluster size by power  minor       The tree keeps clusters of 8 at most; the buffers    sign-off electrical and
              tends to 12 or 16 sinks a buffer, which meets                were chosen from the trunk's power at placement      clocks;
              the slew limit but breaks the library's fanout               within the slew and skew limits.                     runs/clock_tree_r12.rst
              limit of 8.
R33           The sign-off's power engine evaluates a macro's  moderate    None in the design. The project's own count of the   make macro-energy;
              state-dependent energy from the duties of MEN,               joint pin states in the workload run gives the       runs/release_1_2.rst
              WEN and REN as if they were independent, so a                macros' power beside the sign-off figure, and the
              read enable at duty d is charged about d x d.                release record states both.
              Release 1.1's macros were charged 2.9 mW less
              than their accesses cost, and after the enable
              change of release 1.2 the gap grows.
============  ===============================================  ==========  ===================================================  ==========================

Release 1.3 spare cells and channel mouths
------------------------------------------

The plan of release 1.3's spare cells and channel mouths (specification,
section Floorplan) was reviewed before the release layout, from the
requirements and the changed plan alone, with the kit's Liberty and LEF
files for the arithmetic. R34 to R43 are its findings, with the fix
taken. R34 was tested against the sign-off's own check.

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R34           A spare flip-flop with its clock pin tied low    serious     None needed. The sign-off's constraint check counts  make early (CI); sign-off
              is an unclocked register pin to OpenSTA's                    0 register clock pins without a clock on the layout  constrained
              check_setup, and the sign-off's constraint                   with 114 tied spare flip-flops, since a pin held at
              check must be clean; case analysis, disabled                 a constant has no clock to miss. A clock-tree leaf
              arcs and false paths leave the warning.                      would cost about 0.22 mW.
R35           Groups kept out of every gap under 150 um leave  serious     Only gaps under 100 um are macro channels without    make check-floorplan
              the 120 um gaps without one: capture registers               groups. The two 120 um gaps, with about 3,300 logic  (reach, channel cells)
              in the channel between u_p_mem1 and u_wz_mem                 cells, take groups outside their mouths: 57 groups
              lie 459 um or more from a group, over the s0                 instead of 49.
              reach of 370 um.
R36           The 200 um bound leaves 15 um to the 215 um      moderate    The specification states the delay model and these   make spare-reach
              reach: a spare at the group's far end, a tapped              cases. The bound stays: 150 um would take 74
              net with a far driver and the tapped net's                   groups, 2.7 % of the logic area, over the 1 to 2 %
              other loads each use up the 0.5 ns reserve.                  planned. Each change is timed by its own sign-off.
R37           The mouth blockage's relief is not shown: a      moderate    Trial layouts to global route decided the blockages  global route stops on any
              cell between a fixed pin and logic beyond the                (runs/channel_mouth_r13.rst): the mouth alone left   overflow;
              mouth keeps its crossing wherever it stands,                 2 edges, at the corner above u_wz_mem and in the     runs/channel_mouth_r13.rst
              and the 10 um east exit is not sized.                        east margin; the two final blockages and the
                                                                           channel's scan loop leave 0.
R38           The plan does not say how equivalence, the       moderate    Measured: the sign-off's equiv, structure,           sign-off; make equiv (CI)
              structure check, LVS and the power check treat               electrical and power checks pass with the spares
              the spares' unmatched registers, constant                    in, and so does the placed netlist's equivalence
              outputs and open pins.                                       proof (release record).
R39           A spare register joined to an 818-flop chain     minor       The integration notes put a new register on chain 6  integration notes
              gives 819 against 817.                                       or 7 (817 flip-flops).
R40           A fix's long new wire on a spare input breaks    minor       Each row carries one sg13g2_antennanp, tied low      make check-floorplan (mix)
              the antenna ratio (about 226 um on one layer),               like the inputs, which a change joins to the wire.
              and the full rows leave no room for a diode.
R41           Figures that do not recompute: spare logic per   minor       Recomputed for the final mix in the specification    specification
              group, its share of the logic area, and the                  (239.5 of 293.9 um2 a group, 1.7 % and 2.1 %, start
              starting utilization with the spares.                        58.0 %).
R42           The 10 um margin east of u_wz_mem is missing     minor       None needed: u_wz_mem stands on the core's east      make check-floorplan
              from the channel list.                                       edge, and the margin is the die margin outside the
                                                                           core, where no cell stands.
R43           The requirements ask that every cell serve the   minor       That rule is the RTL's. The spares are the layout's  spare list view
              function, and the spares do not.                             provision for metal-only changes, and the
                                                                           specification and the spare list say so.
============  ===============================================  ==========  ===================================================  ==========================

Release 1.4 canceller with correlated EOG regressors
----------------------------------------------------

The change of P_MAX that the correlated-EOG study asked for (specification,
sections Update and Correlated EOG regressors) was reviewed from the
requirements and the changed plan alone. The reviewer built a bit-exact
model of the update from the plan's text. R44 to R51 are its findings;
R44 led to the difference regressor x1, and the plan with both changes was
reviewed again before the rtl was changed (R52 on).

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R44           With P_MAX at 3072 both diagonals of a           serious     x1 regresses half the difference g1 - g0, so the     model/correlated_study.py
              correlated frontal pair reach the limit once                 weak direction lies on the axis of x1 and the limit  (weak EOG); bench
              its noise is small (weak EOG at 0.999): the                  stops it alone (specification, Regressors).          halfscale
              entries (0,0), (0,1) and (1,1) then lose their
              forgetting, and the common EOG direction
              follows 13.9 times slower than the reference
              (18,220 updates against 1,309 at m = 10).
R45           At m = 6 a slow EOG is nearly collinear with     moderate    None in release 1.4. A level regressor taken about   model/correlated_study.py
              the steady level x3; the reference's EOG                     a slow mean would remove the collinearity but needs  (m = 6)
              diagonals grow to 1e5 to 1e6 while the                       state per channel. Open (doc/open_items.rst).
              canceller's are held at P_MAX, and the artifact
              left is 5 to 15 dB above the reference's.
R46           The rounding of the scaling term costs the       serious     The paragraph gives the bound in terms of x3 and m.  model/correlated_study.py
              forgetting of small entries at smaller m than                No fix in release 1.4: a 19-bit fraction of P        (m = 10 hour)
              the plan said: P33 drops below 2^(m-1) LSB when              clears m = 9 and 11 but not m = 10 and 12, and
              x3^2 > 2^(17-2m), so m = 9 and 10 reset many                 wider entries break the 32-bit format of the
              times an hour at large impedance words (2,354                requirements. Open in the README.
              in one hour at m = 10, word 30,000).
R47           At m = 15 the canceller stops following: small   serious     None in release 1.4, for the reason of R46. Open in  model/correlated_study.py
              eigenvalues of P lose their forgetting and                   the README.                                          (m = 15)
              rnd(k pi, 18) rounds to 0, so the excess error
              never falls to a tenth of the step's, and the
              artifact left is 12 to 23 dB above the
              reference's.
R48           The reference overflows under a steady           moderate    A regressor that stays 0 through a run is left out   model/correlated_study.py
              impedance: its P44 grows as delta lambda^-n and              of the reference.
              turns to infinity after 44,586 updates at m =
              6, and every figure after that is NaN.
R49           The figures named no signals: EOG, noise and     moderate    The specification gives the signal set, with a       model/correlated_study.py
              EEG levels, blink statistics, the step and the               strong and a weak EOG, and the part length in whole
              part length. The follow-time ratio at m = 10 is              seconds or time constants.
              1.00 with a strong EOG and 13.9 with a weak
              one.
R50           Judged against the reference alone, an artifact  minor       The artifact figure also passes at 30 dB below the   model/correlated_study.py
              35 dB below the EEG fails by 12 dB at m = 15,                channel's EEG.
              where the reference leaves -108 dBFS.
R51           RTL freeze did not list the change of P_MAX,     minor       The section lists the fourth change and its route.   specification
              and said two changes before listing three.
============  ===============================================  ==========  ===================================================  ==========================

The plan with the difference regressor was reviewed again from the
requirements and the changed plan alone, with a bit-exact model of the
update built from the plan's text. R52 to R59 are its findings. R56 made
the difference optional, under CTRL.DIFF.

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R52           At m = 10, 8 of the 12 runs of the signal table  serious     None in release 1.4. It is the weakness of R46; the  model/correlated_study.py;
              reset P (15 resets): the word 12,000 lies above              figure stays as the user needs it and stands open    signoff/pending
              the bound of 11,585 under which P33 keeps its                (signoff/pending, README). A 19-bit fraction of P,
              forgetting, and P becomes indefinite along the               which the lower P_MAX allows, was run in the model
              level.                                                       only: m = 10 met, m = 12 not (study
                                                                           record, section A 19-bit fraction of P).
R53           At m = 15 every run is more than 1 dB above the  serious     None in release 1.4, as R47. Open.                   model/correlated_study.py;
              reference, with every coupling gain at 0 too,                                                                     signoff/pending
              so the loss comes from the 16 fraction bits of
              P.
R54           The artifact left also measures EEG that the     moderate    The specification says so. The reference removes     specification
              canceller removes: with every coupling gain at               the same EEG, so the figure compares like with
              0 it reads -1.4 dB (reference -2.0 dB) of the                like; a separate EEG-loss figure is not kept.
              EEG at m = 6, so the 30 dB floor seldom
              applies.
R55           The follow time is judged at m = 15 only: with   moderate    None. The rule is read from each run; with the       model/correlated_study.py
              the reviewer's signals the reference's wander                specification's signals the wander at m = 10 is
              is 0.14 to 3.5 of the step at m = 10.                        0.00 to 0.02 of the step for the strong EOG, so m =
                                                                           10 is judged there.
R56           Half the difference helps only a pair of about   moderate    The difference is taken only when CTRL.DIFF is 1     bench halfscale (DIFF =
              equal gain: for g1 = a g0 plus noise the weak                (reset 0), and the specification says for which      1); the other runs (DIFF =
              direction lies atan((1 - a) / 2) off the x1                  pairs; the claim that x0 always keeps its            0)
              axis (42 degrees at a = -0.8), and below a =                 forgetting is gone.
              1/3 x1 = g1 is closer. At m = 6 every EOG
              diagonal still reaches P_MAX between blinks.
R57           SEL1 = SEL0 read as zeroing g1 makes x1 =        minor       The specification says that SEL1 = SEL0 gives x1 =   bench midframe (EOG
              rnd(-g0, 1), collinear with x0.                              0 whatever DIFF; the RTL and the model do so.        selections)
R58           With DIFF = 1, w1 carries twice the coupling of  minor       Stated in the specification (Regressors).            specification
              g1, so a coupling above 4 saturates.
R59           The signal table left out the EEG band, rms or   minor       Each signal is now given with its level and form,    specification
              peak, the noise split, the word's rounding and               and the length in updates.
              gave the length in seconds.
============  ===============================================  ==========  ===================================================  ==========================

The remainder of each entry of P (release 1.5, specification, section
Update) was reviewed from the requirements and the changed plan alone,
with a bit-exact model of the update and of the P words built from the
plan's text. That model and the project's agree on 20,000 random updates
(2,287 of them P resets, with saturated and limit values among the
entries) and on the eight words of 500 random states. R60 to R68 are its
findings.

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R60           A run that starts with the impedance taps at 0   moderate    The specification says that each run fills the taps  model/correlated_study.py
              has x4 and x5 nonzero in its first two                       with two bypassed predictions before the canceller
              updates, so the reference keeps them and its                 is enabled, as the study does, so a steady word
              P overflows after 44,857 updates at m = 6.                   gives x4 = x5 = 0 from the first update.
R61           The reference's form was not given: the plain    moderate    The specification gives the symmetrized update,      model/correlated_study.py
              update P = (P - k πᵀ) / λ loses symmetry and                 which the study's reference uses.
              diverges at m = 10 (+16.7 dB left against the
              canceller's -51.5 dB), so any canceller passes.
R62           The level does not keep its forgetting for       minor       The claim is limited to words above that bound;      specification
              every word: at m = 6 and word 60, P33 is held                below it P33 sits at P_MAX like an unexcited
              at P_MAX (3088.4 against 4660.3).                            direction.
R63           The split of E' rounds half up, where the        minor       Kept: ties away from zero would need ρ = +2^15 for   model/test_model.py
              requirements ask for ties away from zero                     a negative tie. The specification names it as the
              (E' = -32,768 gives P = 0, not -1).                          one exception; ρ keeps the exact value.
R64           At E' from 2^47 - 2^15 to 2^47 - 1 the pair (P,  minor       None. A diagonal stays below P_MAX / λ (3121.6,      model/test_model.py
              ρ) holds 2^16 less than E'.                                  about 2^43.6 in units of E), and an entry of a
                                                                           positive definite P below the larger diagonal;
                                                                           the specification states the identity only where
                                                                           P does not saturate.
R65           The requirements give P as 21 entries of 32      minor       None. The entries stay 32 bits in words 0 to 5 and   specification
              bits; with ρ each is 48 bits.                                are all that steps 1 to 6 and the limit see; ρ uses
                                                                           bits of the same two macros that were unused.
R66           The access table still gave 6 reads and 4        minor       The specification gives release 1.5's 8 reads and    make macro-energy
              writes of P a pass.                                          5.3 writes a pass, and the access limits follow.
R67           RTL freeze said four changes and listed five.    minor       Corrected.                                           specification
R68           abs(x3) is not below 1 for every word: the word  minor       The text says at most 1; the bound x3² < 8 holds.    specification
              -32,768 gives x3 = -1.
============  ===============================================  ==========  ===================================================  ==========================

The fill plan (release 1.7, specification, section Fill) was reviewed once
from the requirements, the kit's density and filler rules and the plan,
with read-only measurements of a first filled layout. A first version of
the fill stage had already run as a trial to measure the plan's figures.
R69 to R78 are the review's findings, and R70, R71, R73 and R77 changed the
stage.

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R69           With the density rules on, TM2.c (global         serious     Kept: the configuration runs the density rules,      make signoff (drc
              TopMetal2 at least 25 %) fails on the block                  and TM2.c stands in signoff/pending with the layer   rule/TM2.c, pending row;
              for good, since TopMetal2 is the chip's.                     plan's reason. The integration notes tell the chip   since release 1.8 the
                                                                           how to fill TopMetal2. Release 1.8 runs the density  density variant)
                                                                           rules in a variant of their own.
R70           Power rises by more than the decaps' leakage:    moderate    The clock wires are cleared on the layers above and  release run (power_mw);
              the first filled layout drew 8.526 mW against                below too, which leaves 8.392 mW (leakage +0.076,    make macro-energy
              8.246, switching on the added wire capacitance               switching +0.070 mW). The record is renewed and the
              included, and the record check failed.                       chip's budget takes the new joint-state figure.
R71           The spare reach takes the unfilled wire. A new   moderate    A change's nets get the clock wires' clearance when  make spare-reach;
              wire filled again at 0.42 um on every side                   the holes are filled, and the reach takes 1.10       make fill-round
              carries about 65 % more, which would push the                times the kit's capacitance (cleared clock nets'
              200 um reach past its budget.                                99th percentile): 205 um at the worst path.
R72           A change that puts a spare's RESET_B on the      moderate    None in the flow. The integration notes say that     integration notes
              reset net clears the fill over that net's whole              such a change clears the fill of the whole box, and
              box, nearly the die.                                         that RESET_B high through a group inverter keeps
                                                                           it local.
R73           The box around a touched net left out its        moderate    The box takes the net's ports too. Since release     make fill-round (port
              ports.                                                       1.8 the trial takes the input port fe_bits[8], and   fe_bits[8] in box 3);
                                                                           the round's check requires every port of a touched   make
                                                                           net inside a cleared box.                            fault-fill-round-port
R74           A route that leaves the box meets fill at the    moderate    None. The fill is drawn metal, which the kit's deck  make fill-round (no
              drawn spacing of 0.21 um, not the filler                     holds to the drawn spacing, and the 10 um widening   router marker, no
              spacing of 0.42 um.                                          keeps the usual detour inside the box.               change outside the boxes)
R75           Fill on the drawing datatype looks like wiring   moderate    Tried: with the fill on datatype 22 the sign-off     release 1.7 trial
              to the chip's extraction and escapes the                     failed gds/wires (581,194 shapes of the database     (runs/release_1_7.rst);
              filler rules.                                                missing from the GDS), since it holds the GDS to     integration notes
                                                                           the database's special wiring. The fill stays on
                                                                           the drawing datatype, and the integration notes
                                                                           name the net FILL.
R76           The integration notes still said the block has   moderate    Rewritten: the block is filled, the chip keeps its   integration notes
              no fill, and gave no size cap for the chip's                 own Metal1 to TopMetal1 fill out of the outline and
              TopMetal2 fill.                                              fills TopMetal2 with squares of 5 to 10 um.
R77           flow/fill.tcl still said that decap cells break  minor       Comment corrected. The plan states the margin and    make signoff (drc,
              M1.b, and the Activ margin (0.74 points) was                 the fallback (Activ fill outside the rows, about     density variant)
              not stated.                                                  one point).
R78           The plan gave no upper density limits, and its   minor       The plan's measurement table gives every layer's     make density-report
              window figures were a trial's.                               global and window figures of release 1.7 and the
                                                                           tightest margin.
============  ===============================================  ==========  ===================================================  ==========================

The split of the sign-off into the block as delivered and the kit's
density rules (release 1.8) was reviewed once from the requirements, the
specification's section Fill, signoff/, the Makefile's sign-off targets,
the sign-off's help and the README draft, with the reports of trial runs
of both variants on release 1.7's layout. The review looked for checks
other than the density rules that left the block's verdict, pending rows
wider than they must be, and README claims that no run supports. R79 to
R84 are its findings. R80 added a check, and the others changed the
documents and the release runs.

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R79           The block variant's verdict, its --release and   serious     make signoff runs the density variant beside the     make signoff (density
              --record runs and the chip's levels check leave              block run and fails if it fails; make                variant);
              out all 37 density rules, though 34 of them                  signoff-density runs it alone. The documents say     runs/release_1_8.rst
              measure the block's own layers, which the chip               the rules are written for a whole die and that any
              cannot mend.                                                 rule but TM2.c fails the run. The README and the
                                                                           release record give both verdicts, and the README
                                                                           lists that a bare --release run does not judge
                                                                           density.
R80           The TM2.c row covers any TopMetal2 density       minor       make check-topmetal2 counts every shape on layer     make signoff
              under 25 %, and nothing checked that the block               134 under the top cell, memories included, and       (check-topmetal2 and its
              draws nothing on TopMetal2, which its reason                 fault-check-topmetal2 shows it failing on a copy     fault)
              states.                                                      with one box added.
R81           The README's SIGNOFF PASS rested on a            moderate    Fresh-clone --record and --release runs of the       runs/release_1_8.rst;
              working-copy trial whose record check read a                 release commit, cited in the README. The rows of     runs/signoff.csv
              runs/signoff.csv renamed by hand. A --record                 the old name zapateado_dec are taken out of
              run keeps rows of other names.                               runs/signoff.csv.
R82           The README's status read as signed off while     moderate    The status said that the block variant passes the    README; make
              the project's own misses stand in                            sign-off command and that the design is not signed   check-doc-refs (pending
              signoff/pending.                                             off. That went against the sign-off's rule that a    rows exist)
                                                                           pending key without a colon is the project's own
                                                                           and holds no verdict. It now says that release 1.8
                                                                           is signed off at every target of the requirements
                                                                           by the block variant's SIGNOFF PASS in the release
                                                                           run, with the density variant open on TM2.c, and
                                                                           names in the same paragraph each missed target with
                                                                           its pending row and figure.
R83           The README said the density variant runs the     minor       Reworded in the README, the Makefile and the decks   release 1.8 density run
              density rules alone, but --only drc runs the                 file.                                                (deck item)
              590 main rules again beside them.
R84           The new make signoff recipe had never run, and   minor       The release ran make signoff from a fresh clone.     runs/release_1_8.rst
              the project's own figures were not taken again
              for the split.
============  ===============================================  ==========  ===================================================  ==========================

The README of release 1.8 was cut to a short page, and the command
table, the release history and the open items moved to documents of
their own. One review read the new README as a new user would, from a
clean checkout, with only the README and the documents that it points
to, and compared it with the README of 5364135. It found no lost figure
or open item. R85 to R97 are its findings, all fixed in the documents.

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R85           The README called the register clock skew of     moderate    The status and the targets table call it release     README
              0.248 ns a figure of the specification. The                  1.6's target, and the status says that both missed
              specification gives only the tree builder's 150              targets lie beyond the requirements.
              ps, and 0.248 ns is release 1.4's skew, which
              release 1.6 took as its target.
R86           The Run column named CI for the scan and spare   moderate    A legend names each run. Scan and the joint-state    README; make
              figures, a run with no record, and gave the                  power come from make signoff, and the spare reach    check-floorplan
              joint-state power to the release run, though                 from make check-floorplan on the placed layout of
              make signoff measured it. The line above the                 the fresh clone of 9e9f8ec.
              table said that every figure came from release
              1.8's two runs.
R87           The 448 logic cells up to 330 um from a spare    moderate    make check-floorplan on the fresh clone of 9e9f8ec   make check-floorplan
              group had no run behind them. Only release                   read 448 cells, the farthest 330.0 um, and 191.9 um
              1.3's record gives such a figure (475 cells,                 outside the channels. The open items name that run.
              332 um).
R88           The README said that the correlated-EOG study    moderate    The legend says that the study ran in the reference  README
              ran on the same RTL. It ran in the reference                 model, which the RTL matches bit for bit in the
              model, one channel and one seed a case.                      bench.
R89           The usage guide said that make stage-table       moderate    Corrected, and doc/stage_table.rst is named as a     make check-doc-refs
              writes doc/stage_table.rst. It writes                        copy of it from the shipped layout.                  (output path)
              build/checks/stage_table.rst.
R90           The integration notes cited the README's Status  moderate    The notes cite runs/release_1_7.rst, and R45 points  reading
              for the release 1.7 run, and R45 said it stays               to the open items.
              open in the README. Neither holds after the
              move.
R91           The README's open items and the new documents    moderate    The README's open items name the sections of the     reading
              cited other documents by file name.                          open items document, and the new documents cite the
                                                                           design review, the release history and the
                                                                           specification's section Spare cells by title. Paths
                                                                           stay in the README's list of documents and for run
                                                                           records.
R92           The usage guide's table left out                 minor       Added.                                               make check-doc-refs
              check-idle-pins from make ci, the views and the
              faults from make signoff, and the targets
              bench-steps-lanes2-gates, clock-figures, equiv
              and early.
R93           The README's open items were a selection and     minor       A sentence says that the open items document has     README
              did not say so. The density windows across the               the full list and what went unchecked, and one line
              block's edge and the grounded fill were                      names both points.
              missing.
R94           The README did not say which pending rows hold   minor       The status says that only the TM2.c row does.        README
              the verdict.
R95           The layout picture had no colour key.            minor       The caption gives the colours of the units.          README
R96           R82's failing case was rewritten with a case     minor       The case is restored, and the later case and change  this table
              that its review did not find.                                stand in its fix column.
R97           Style. The README and the open items did not     minor       Reworded, and the README's tables are at most 99     reading
              address the reader, the open items began with                characters wide. Release 1.8's full table of
              an outline, the release history had a sentence               targets stays in the release history as the former
              fragment, tables were up to 122 characters                   README gave it, so that nothing that left the
              wide, and release 1.8's figures stand twice.                 README is lost.
============  ===============================================  ==========  ===================================================  ==========================

Release 1.9 APB bridge
----------------------

Two faults of the APB bridge under resets of one domain alone were found
after release 1.8 by reasoning from the interface's rules, and each was
shown in simulation. R98 and R99 are the faults and R100 a third effect of
R99's cause.

============  ===============================================  ==========  ===================================================  ==========================
ID            Failing case                                     Severity    Fix or reason for none                               Covered by
============  ===============================================  ==========  ===================================================  ==========================
R98           pclk stops with no transfer open, rst_n pulses,  serious     The pclk side withdraws only on a ready flag         bench ``apbresets``;
              and pclk restarts 1 to 6 clk cycles before                   sampled at or after the launch edge, and the clk     ``make unit-apb``
              edge T_INIT. A write in the first pclk cycle                 side arms only after 8 ready cycles with req seen
              is launched on a ready flag that is stale by                 low since. After a withdraw the next launch waits
              the whole pulse, withdrawn with PSLVERR when                 three pclk cycles (specification, Clocks, resets
              the flag's fall crosses, and carried out by                  and modes).
              the clk side all the same.
R99           rst_n falls just after the clk side answered a   serious     The read data's clock gate stays shut during         bench ``apbresets``;
              read. The gate of the read data opened in                    rst_n, and ``drop`` takes no reset, so both change   ``make unit-apb``
              reset and reloaded the word from the register                only where ``ack`` rises.
              file in reset under the pclk capture, whose
              path has no hold check, and ``drop`` was
              cleared while the pclk side read it. The read
              ended with the reset value.
R100          The holding registers reloaded from the bus at   minor       The holding registers' clock gate stays shut         ``make unit-apb``
              every pclk edge while presetn was low, against               during presetn too.
              the rule that they change only while req and
              ack are low. At the rated clocks the clk side
              had taken them first, so no wrong write
              followed.
============  ===============================================  ==========  ===================================================  ==========================
