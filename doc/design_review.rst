Saddleback-SFG design review
============================

The plan went through two reviews. The first gave findings R1 to R15, and the
second gave S1 to S5, which changed the readout and the reset scheme. Every
finding is a concrete case that fails. The table gives its severity, the fix that is now in the plan and the
specification, and the bench run or layout run that covers it. Bench runs are
named by their ``+test`` plusarg, and layout runs by their record in
``runs/``.

After RTL freeze the top-level testbench found two more faults, T1 and T2,
each in a case that the requirements ask for. They are listed here with the
same columns.

Release 2.0 adds clock gates to the registers that load in few cycles (plan,
section Clock gates). A review of that section against the requirements
gave G1 to G10 (faults, risks and questions). Their rows name the run of
release 2.0 that answers each: flow run 27 (commit 1971611), its sign-off
and ``make pd-checks`` (``runs/power_area.rst``).

Release 3.0 is the 1200 MHz grade (plan, section Speed grade of release
3.0). A review of the plan's new section against the requirements gave H1 to
H6. Their rows name the runs of release 3.0 that cover each: flow run 33, its
record sign-off, ``make lockstep`` and the bench runs at 833.33 ps
(``runs/speed_grade.rst``). Release 3.0's sign-off then found a race in the
testbench's own status check, H7, which the testbench's mend closes.

Release 3.1 adds spare cell groups to the base layers (plan, section Spare
cells). A review of that section against the requirements worked cases
through flow run 42's layout and gave S6 to S14 (S1 to S5 are the second
review's). Its figures are measured on that layout or estimated from
placement, as each row says. The review's measurement scripts were not
kept in the project. A run on the ECO's layout or netlist was made on
release 3.2 (commit 7cc8b15), whose files stay there.

Release 3.2 adds the refused-write flag in the metal layers of release 3.1
(ECO 2, ``runs/eco2.rst``). A review given the requirements, the
specification's change and the plan's section on ECO 2 worked cases through
the patch and release 3.2's patched netlist and layout, and gave E1 to E20.
Its figures come from the sign-off runs of release 3.2's layout and from its
own measurements, as each row says. The review's directed simulation and
measurement scripts were not kept in the project. These rows' runs were made
on release 3.2, whose patch, sign-off configuration and plan section stay at
commit 7cc8b15.

The derivative ``sfg_w256`` (plan, section Derivative with 256-bit line
stores) went through two reviews. The review of the plan gave D1, whose fix
the plan's section holds. A second review, given the requirements, the
specification's part on the derivative and that section, worked cases
through it and through the derivative's writer in a simulation of its own,
and gave D2 to D7. Their rows name the runs of release 3.3 that cover each
(``runs/derivative.rst``).

Where a later fix replaced an earlier one, both rows say so. The decisions
from the second review are in force: reset assertion is synchronized as well
as release, the readout finds line and subframe ends from marks stored with
the data, the commit is a four-phase level handshake, the mirror side alone
decides at each token, and the writer discards input until ``fbi_sof`` after a
core reset.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 34 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_core_n`` falls between two edges with ``fbi_valid`` and
       ``fbi_ready`` at 1. The ready flop still shows 1 at the next edge, so
       the frame buffer counts the beat as delivered while the slice drops it.
       ``fbr_ready``, ``fbo_valid`` and ``mir_valid`` fail the same way.
     - high
     - Every boundary ready and valid output is gated by its domain's reset.
       The asynchronous gating first chosen was replaced by the registered
       reset of S4, so the ports now drop at the edge where the domain enters
       reset.
     - ``+test=resets``: each domain reset alone in mid-traffic with valid
       and ready high, no transfer at or after that edge, no beat lost or
       repeated
   * - R2
     - Loading the mirror geometry at the token through a request and
       acknowledge on the 100 MHz APB clock takes 13 to 24 mirror clocks,
       against the 7 allowed.
     - high
     - Since S1 the mirror side needs no geometry, so nothing at the token
       waits for the APB clock.
     - ``+test=readout``: first pair within 7 mirror clocks of every token;
       ``+test=frames``: the same after a geometry commit
   * - R3
     - After an odd number of tokens the core's token toggle is 1. A core
       reset alone returns it to 0 and the mirror side sees a false token of
       index 0. An APB reset alone raises status bits and ``apb_irq``, and an
       actuator reset alone makes the core take a sample of 0.
     - medium
     - One reset rule for every crossing. Each side's reset is synchronized
       into the other side, and the receiving reference flop follows the
       synchronized toggle while either side is in reset or has just left it.
     - ``+test=resets``: every toggle at 0 and at 1, status read in the first
       APB cycle after the reset
   * - R4
     - After reset the first token has index 1 while the frame buffer sends
       subframe 0. After a core reset in mid-subframe the NCO restarts at
       phase 0 while the fetch stream carries on. Every later subframe is
       shown at the wrong offset. Found twice.
     - medium
     - The fetch stream carries ``fbr_sub``. A subframe is shown only at the
       token with its index, and mismatched data is dropped up to the next
       ``fbr_sof`` and counted. A core reset returns the NCO phase to 0.
     - ``+test=readout``: start-up, skipped and repeated subframes;
       ``+test=resets``: core reset in mid-subframe; model tests
   * - R5
     - The installed 256x128 model ORs new data into the old word, so a
       rewritten word holds the OR of two rows, and X from the start stays X.
     - medium
     - The project has its own models of both macros, with plain writes and
       read data that is unknown except in the cycle after a read.
     - ``+test=rewrite``: every word rewritten with complementary data
   * - R6
     - Output row r needs live row r+2, so rows 2158 and 2159 wait for the
       next frame. A single frame never finishes, and back-to-back frames
       filter line 1079 of each subframe with the next frame's coefficients.
     - high
     - Two flush rows with ``fbi_ready`` low after each frame, the bottom
       row replicated. Geometry and coefficients switch at the output frame
       boundary. A 4K frame takes 2162 row times (996.2 Mpix/s at 120 Hz).
     - ``+test=frames``: a single frame with every line checked, two
       back-to-back frames with different coefficients; vectors in
       ``tests/cases/``
   * - R7
     - With ``fbo_ready`` registered before it reaches the output register, a
       beat is sent twice when ready was low in the cycle before, or lost when
       the register advances on a guess.
     - high
     - A two-entry register slice at each stream boundary, whose load enable
       may be the port's own valid or ready.
     - ``+test=stalls``: random ready and valid on all streams under
       scoreboards; sign-off timing, func mode: the 424 ps budgets
   * - R8
     - In shift mode a 16 ns input delay on clk_act fails setup on the scan
       flop's D arc by 6.4 ns.
     - medium
     - Port budgets bind in ``func``. In ``shift`` the functional ports are
       constrained at half the shift period.
     - Sign-off timing, shift mode
   * - R9
     - An advance of 60 to 80 ps at the slow corner, made by fewer buffers,
       is 34 to 47 ps at the fast corner, up to 34 ps off a single-number
       schedule, and no longer covers the macros' 58 ps input hold.
     - medium
     - The schedule gives every offset at the slow and the fast corner. The
       macro-input hold repair (about 2,800 pins, at most 4.3% of the cell
       area) is budgeted inside the 10% hold-buffer limit.
     - ``make check-clock-tree``: every scheduled sink within 1.9 ps of the
       schedule at both corners; ``make check-cells``: hold buffers 2.13% of
       the cell area (flow run 16). The advance chosen from the path reports
       is 45 ps at the slow corner (see *Saddleback-SFG skew schedule*)
   * - R10
     - A clock entering on the west edge left no margin against 350 ps of
       insertion.
     - low
     - clk_core enters at the middle of the south edge through a macro
       channel.
     - ``make check-clock-tree``: 265.9 ps at the slow corner (flow run 16)
   * - R11
     - Port registers must stay within 30 ps of the mean arrival, tighter
       than the 80 ps skew, and the plan did not say so.
     - low
     - The plan and the constraints state it.
     - ``make check-port-registers``: 10.9 ps worst at both corners (flow
       run 16); the sign-off's own clock check allows 47 ps here
   * - R12
     - Utilization taken from the area before scan read 53% once placed.
     - low
     - The outline counts every flop at its scan flop's area.
     - Floorplan check in CI: 52.1% at the floorplan
   * - R13
     - A goal of 1062 let seven bubbles pass in four lines.
     - low
     - The locked goal is 1062.4 over exactly four lines, which allows one
       bubble.
     - ``+test=workload``
   * - R14
     - A phase step larger than the increment could cross a quarter-turn
       boundary backwards and fire a second token.
     - low
     - The PI correction changes the increment, which is clamped to a
       positive range, and only forward crossings are tokens.
     - ``+test=loop``: the largest negative correction; model tests
   * - R15
     - A coefficient update could straddle a frame start.
     - low
     - Updates take effect by a commit, and shadow writes during a pending
       commit are refused with ``apb_pslverr``.
     - ``+test=frames``: a commit that lands on a frame boundary, a write
       during a pending commit
   * - S1
     - Software commits 1280 x 720 at row 100 of frame N. The core keeps the
       old size until the frame's output boundary, but the mirror side
       applies the new size at the next token while the buffer still holds a
       1920-wide subframe, and cuts its lines wrongly.
     - high
     - The readout finds line and subframe ends from marks stored with the
       data (``fbr_eol``, and bit 120, which the packer sets on the last beat
       of each subframe). Each subframe is shown at the size at which it was
       written, the mirror side needs no geometry, and no APB crossing takes
       place at the token. This also removes the cause of R2.
     - ``+test=frames``: a geometry commit in mid-frame;
       ``+test=smallest``
   * - S2
     - A commit pending through a core reset stays pending forever. After a
       mirror reset alone the reader has forgotten a half that the writer
       still counts as full, so ``fbr_ready`` stays low.
     - high
     - The commit is a four-phase level handshake whose request stays up
       through a core reset, so the commit is taken after the reset ends. A
       reset of either readout domain empties the ping-pong buffer on both
       sides.
     - ``+test=recovery``: commit through a core reset, mirror reset with a
       full half
   * - S3
     - ``fbr_sof`` of subframe 1 arrives 50 core cycles before token 1. No
       half is ready at the token, both halves then fill with subframe 1, and
       the next three tokens do not match, so readout stops for a whole
       actuator turn.
     - medium
     - The mirror side alone decides at each token. A token that finds no
       half is counted as a miss, and the fetch side abandons the subframe
       of that index up to the next ``fbr_sof``, so the next subframe is
       accepted for the next token.
     - ``+test=recovery``: a late subframe and the one after it; model
       tests
   * - S4
     - ``rst_core_n`` falls 20 ps before a clock edge and the AND gate drops
       ``fbi_ready`` at once, against the neighbour's 424 ps input budget.
       The frame-buffer fabric can go metastable.
     - high
     - Reset assertion is synchronized as well as release, and the ports are
       gated by the registered reset. This replaces the asynchronous gating
       of R1, and the ports now drop at the edge where the domain enters
       reset.
     - ``+test=resets``; sign-off timing, func mode: no path from a reset pin
       to a port
   * - S5
     - After a core reset in mid-frame the writer's counters restart at 0
       while the frame buffer continues with row 701.
     - high
     - After a core reset the writer discards input beats until ``fbi_sof``,
       and each discarded beat counts as an input framing error.
     - ``+test=resets``: core reset in mid-frame, then the next frame
       checked; model tests
   * - T1
     - An APB read of ``WIDTH`` has its setup phase in the last cycle of an
       APB reset. It completes in the first cycle after the reset and reads 0
       instead of 3840, since the register file loads its answer only in a
       setup phase out of reset. A write there would be taken without its
       error check.
     - medium
     - An access in progress in the last reset cycle is loaded in its first
       cycle out of reset and waits that cycle with ``apb_pready`` = 0.
       ``apb_pready`` comes from flops, since the APB budgets leave no time
       for a path from an input. The specification gives the wait.
     - ``+test=resets``: reads and writes with the setup phase or a waiting
       access phase at the end of an APB reset; unit test ``apb_regs``
   * - T2
     - ``rst_core_n`` falls 42 to 57 ns after a ``COMMIT`` write, after the
       core has lowered its acknowledge. The register file sees the
       acknowledge fall before it sees the core reset, sets ``COMMIT_DONE``,
       and the core's values return to reset values, although the
       specification said that a commit pending at a core reset is taken
       again.
     - low
     - No design can do better, since the register file learns of a core
       reset only through two synchronizers. The specification now gives
       the window, 3 ``clk_core`` and 3 ``clk_apb`` cycles before
       ``COMMIT_DONE``, and tells software to wait for ``COMMIT_DONE`` before a
       core reset or to commit again after it.
     - ``+test=crossings``: core resets 2 to 67 ns after the ``COMMIT`` write,
       judged on each side of the window
   * - G1
     - A core reset arrives while the P and I terms or a fetch slot hold
       data. Their gates open only on their load condition, so a register
       with a reset would keep its old value through the reset.
     - fault (plan silent)
     - None of these registers has a reset, in release 1.1 or now; each is
       written before it is read after a reset, and the flags that say so
       (valid bits, counts, the loop pipeline's strobes) stay on the free
       tree. The two gated registers that have a reset, the banks and the
       loop settings, hold the core reset in their enables. The plan now
       says so for each group.
     - ``make lockstep``: every port of the block against release 1.1's RTL
       in every cycle, with 10 to 22 core and mirror resets a seed in
       mid-traffic, three seeds pass; ``+test=resets``, ``recovery``,
       ``crossings`` pass on the gated RTL
   * - G2
     - The tree builder leaves a gated group late, and a skew figure taken
       above the gates or before routing misses it.
     - fault (wording)
     - Insertion and skew are measured at every flop and macro clock pin,
       gated flops included, on the routed layout at both corners.
     - ``check-clock-tree`` on flow run 27 with its own schedule: insertion
       271.8 ps at most (SS), skew 42.8 ps (SS) and 22.2 ps (FF) over the
       8,124 sinks outside the schedule; the flops alone span 28.1 ps at SS,
       and the rest is one line-store macro whose advance (29.5 ps) fell
       under the schedule's 30 ps
   * - G3
     - A gated group lands over 30 ps from the balanced tree unlisted, or the
       new tree loses the macro advance that the macro-input hold needs.
     - fault (wording)
     - No gated flop is scheduled, so every one must stay on the balanced
       tree; the flow sets the advances from the macro paths as before,
       and the schedule file is rewritten from the routed arrivals.
     - ``check-clock-tree`` on flow run 27: all unscheduled flops within
       28.1 ps of each other, the 19 scheduled macro pins within 1.3 ps of
       the schedule at both corners; sign-off ``slack``: hold at FF +13.6 ps
       in both modes
   * - G4
     - The gates fed by ``fbi_valid`` and ``fbr_valid`` close before their
       flops, and the gated input slices drift from the free port
       registers.
     - risk
     - The enable is a path from the port like any other, with no
       exception; its budget in the plan now counts the register offset and
       OCV. The gated slices are port registers under the 30 ps rule.
     - ``check-port-registers`` on flow run 27: 513 clk_core port registers
       within 9.7 ps of their mean at SS (a fetch slot the worst); sign-off
       ``slack``: ``fbr_valid`` to a fetch slot's gate is the worst setup
       at TT (+191 ps) and FF (+250 ps), and above +32.9 ps at SS
   * - G5
     - Paths between gated and free flops lose their enable multiplexer and
       need hold buffers beyond the 10% limit.
     - risk
     - Measured on the layout; the shift paths were the cause (G6).
     - ``check-cells`` on flow run 27: hold buffers 3.62% of cell area
       (3.80% in release 1.1)
   * - G6
     - Chains stitched by location cross between gated and free branches
       at many steps, each a shift hold repair.
     - risk, seen
     - The chains keep each gate's flops together (``flow/scan_stitch.tcl``).
       Flow run 26, with chains by location, had 8,938 hold buffers (7.10%);
       run 27 has 3,013 by the flow's count on the same netlist.
     - ``check-scan`` on flow run 27: all 16 chains shift through the gates
       with 0 wrong bits
   * - G7
     - The bank and the sample now take their crossing data on a gate's
       enable instead of a multiplexer, which a crossing check may not
       accept.
     - risk
     - None needed.
     - Sign-off ``crossings`` on flow run 27: 13 of 13 items passed
   * - G8
     - The plan said three changes of load condition and named two; a
       changed load could reach ``fbo_data`` while ``fbo_valid`` is low.
     - question
     - Two changes (fetch slots, skid), now named; ``out_beat`` keeps its
       load condition. The equivalence checker can't compare the releases,
       since the fetch slots change the ping-pong macros' write data while
       their write enable is low, which it compares as an output.
     - ``make lockstep`` (above); ``make lockstep-case`` shows the
       comparison failing on release 1.0's rounding
   * - G9
     - The skid's enable starts at ``fbo_ready``, a third port-started
       enable, and the enable budget left out the register offset and OCV.
     - question
     - The plan lists all three port-started enables and both terms.
     - Sign-off ``slack`` at SS, TT and FF on flow run 27
   * - G10
     - The 1 mW margin of the 24.5 mW goal can go to tree delay, hold cells
       or a power figure that clocks gated nets at full rate.
     - risk
     - Measured.
     - Sign-off ``power`` on flow run 27: logic power 20.17 mW, clock tree
       4.10 mW (5.55 mW in release 1.1); the gates' ``ENA`` shares in
       ``runs/power_area.rst``
   * - H1
     - The filter's extra cycle shows at the ports: after the same inputs a
       beat leaves ``fbo_data`` a cycle later than in release 2.0, and at a
       frame end ``fbi_ready`` rises a cycle later, while the specification
       said that both grades behave the same at every port, cycle for cycle.
     - high
     - The specification now says that both grades transfer the same beats
       in the same order and that ``fbo_`` and ``fbi_ready`` may lag by
       core cycles; the plan lists the lagging ports.
     - ``make lockstep`` against release 2.0: ``fbi_`` and ``fbo_``
       compared transfer by transfer, every other output cycle by cycle
   * - H2
     - The output frame boundary comes a cycle later, so a commit's
       acknowledge or a framing error can reach the register file one
       ``clk_apb`` cycle later (``clk_apb`` is 12 core cycles), and the
       register file is not cycle for cycle the same as release 2.0.
     - medium
     - The plan says so and keeps the cycle-for-cycle claim for the readout
       and the timing generator only.
     - ``make lockstep`` (APB read data judged as ``runs/speed_grade.rst``
       states); ``+test=crossings`` at 833.33 ps
   * - H3
     - ``INC_NOM``'s reset value, 0x01E51423, is one turn per 120 Hz frame at
       1062.5 MHz; at 1200 MHz the tokens run at 135.5 Hz after reset.
     - medium
     - The value stays, since it is the register's reset value in both
       grades and the testbench expects it; the specification gives the
       value for 120 Hz at 1200 MHz (0x01AD7F2A) for software to write.
     - ``+test=loop`` and ``+test=frames`` at 833.33 ps (the bench reads the
       reset value)
   * - H4
     - The plan's read-path estimate (387 ps left, a macro twice as slow
       would fit) is 250 ps more optimistic than the routed layout, where the
       read from the macros keeps 140 ps at 833.33 ps.
     - medium
     - The plan restates the margin from the layout, about 1.5 times the
       derated macro.
     - ``runs/worst_paths.rst`` on the release's sign-off: the read from the
       macros and from the select registers
   * - H5
     - Figures of the plan still at 941.18 ps: the fetch refill (120 ns),
       the commit window (32.8 ns), the core reset (45.5 ns), the false
       sample's step (69 << 15) and the crossings run's results.
     - low
     - Recomputed at 833.33 ps (107 ns, 32.5 ns, 40 ns, 80 << 15); the
       crossings run's results are from the sign-off of flow run 30.
     - ``+test=crossings`` at 833.33 ps: the window printed as 32.5 ns
   * - H6
     - A layout that meets release 3.0's goals need not meet release 2.0's
       area and power goals, although the plan said that it meets release
       2.0's figures.
     - low
     - The claim is limited to timing; the goals are each grade's own.
     - Wording only
   * - H7
     - The testbench's status check waits until no event has been counted
       for a settling time, then reads ``COUNTS`` once. At 833.33 ps the
       drop of subframe 9 is counted while that read is in flight (bench
       log, 109967 ns), and the design's count still has to cross into
       ``clk_apb`` (two flops, 20 to 30 ns), so the read returns 4 against
       the 5 expected. No design can return 5 to that read, since the
       specification lets ``COUNTS`` lag by up to four ``clk_apb`` cycles.
     - high (a correct design fails the release)
     - The testbench repeats its wait and its read whenever an event was
       counted after the read was asked.
     - ``+test=readout`` at 833.33 ps in the sign-off's bench of release
       3.0, and at 941.18 ps in the same compiled testbench
       (``+period_ns=0.941176``); both pass
   * - S6
     - A term added to the enable of ``u_timing.tok_toggle`` through the
       NAND2 and inverter of ``spare_timing_1``, 21 um off its path, leaves
       -35 ps of setup at SS, and a term added at ``u_timing.corr[26]``
       leaves -100 ps (estimates). A compare bit at
       ``u_readout.u_fetch.pending[2]`` through the XNOR2 of
       ``spare_ls1_0``, routed and extracted, takes the register from +53.7
       to -39.7 ps. Two spare gates 15 to 25 um off the path cost 81 to
       144 ps at SS and one inverter 7 um off cost 31 ps, while 332
       registers have under 100 ps (57 in u_timing, 138 in u_filter, 123 in
       u_packer). The section asks for a timed check only at the line
       stores and the mirror side, where the worked fixes kept +75 ps or
       more (the word registers of S9 aside).
     - high
     - The plan (section Spare cells, Timing of a change) now requires
       every change to be timed on its routed and extracted wires at SS
       and FF in every unit, and says that a register under about 150 ps
       of setup slack at SS (859 in flow run 42) needs new base layers.
       LVT gates of x1 drive (16.8 um2 more for all groups) would gain 7 to
       66 ps on the short fixes and 107 to 143 ps on the two long ones
       (estimate); they help the line stores but not the loop and fetch
       registers, and were not adopted.
     - Flow run 42's final DEF and SPEF, with 13 fixes timed at SS and FF
       on wires estimated from placement and 4 of them routed on a copy of
       the database and extracted with the platform's rules (review
       measurements). Later, the sign-off ``slack`` of the ECO
   * - S7
     - An ECO script puts ``spare_packer_3_inv_0`` into the D net of
       ``u_packer.out_valid``. The connect and the disconnect are refused
       while the gate or its tie net ``spare_packer_3_low`` carries
       dont_touch, and the section does not say that the tie nets carry it.
       With both cleared, ``make eco`` with ``ECO_PATCH_TCL`` still runs
       sizing, Vt swaps, buffering, hold buffers, one-site moves beside
       router faults and filler placement. On flow run 42 that stage added
       4 buffers, resized 6 cells and moved 5, and 87 fill cells changed.
       A patch that leaves any endpoint failing, such as the compare bit of
       S6 at -39.7 ps, is repaired the same way, so the base layers change
       and the ``[frozen]`` base_layers item fails.
     - high
     - A metal-only stage, ``make metal-eco``, sources the patch on the
       final database, frees the spares that it names (``use_spares``
       clears dont_touch on the cells and their tie net and sets it again),
       routes only the nets whose pins changed, and places, sizes and
       repairs nothing. The plan names it and bars the normal ECO stage for
       such a change. Routed this way on a copy of the database, four fixes
       took about 1 s with no router violation and left all 163,136
       components in place.
     - dont_touch probe and incremental route of four fixes on a copy of
       flow run 42's database (review measurements); ``5_4_eco.log``
       of run 42 against its ``route.def``; ``make metal-eco`` with
       ``tests/cases/metal_eco_demo.tcl`` on run 42, then the sign-off's
       ``frozen`` check (base_layers, pins, outline, clock_tree) against
       run 42's final DEF: passed, 0 cells added, removed, resized or
       moved, 4 nets rerouted (``runs/spares.rst``)
   * - S8
     - Release 1.1's round half to even, the block's earlier functional
       ECO, needed 31 gates at each colour's LSB flop, 19 of them
       XOR2. Within 30 um of ``u_filter.px_data[0]``, ``[10]`` and ``[20]``
       lie 6, 4 and 3 groups with one XNOR2 each, so that change could not
       be made in metal on release 3.1. The section says that a group holds
       what the usual small fixes need, but gives no size beyond which a
       change can't use the groups.
     - medium
     - The plan states what one group serves (about eleven gates with one
       XNOR2, and one flop), that two or three groups nearby can be
       combined, and that a larger change needs new base layers as ECO 1
       did. The groups were not enlarged near the filter's outputs.
     - Groups counted around the three LSB flops in the final DEF of flow
       run 42 (review measurements); ``runs/eco1.rst``
   * - S9
     - The clustering spends groups on outlying registers. ``spare_lsw_2``
       serves 2 registers, ``spare_ls1_1`` 9, ``spare_ls3_1`` 10,
       ``spare_ls2_0`` 16 and ``spare_readout_2`` 19, while
       ``spare_filter_5`` serves 796. The word registers in the bottom
       row's channels are left 80 um from any group (``u_ls2.word[93]``),
       and a term added there through ``spare_ls2_1`` adds 172 um of wire
       and leaves -160 ps at SS (estimate, not routed). For a flop only a
       group on the same clock counts, and the 124 clk_mir registers lie up
       to 53 um from ``spare_readout_6``, the only clk_mir flop. The table's
       figures for u_ls0 and u_ls1 (62.9 and 37.1 um) match neither the
       run's report (68.4 and 45.6 um) nor the final layout (71.7 and
       44.5 um), and the report measures at global placement.
     - medium
     - Open. The plan's table now takes its distances from the final
       layout (``make handoff`` prints them) and states the outliers and the
       one ``clk_mir`` flop. A clustering seeded from the densest register
       bins, with small groups given to the units that need more and the
       line stores' groups at the channel mouths, was not run: it would move
       every group and need a new closure of the layout.
     - ``spare_cells.txt`` and the final DEF of flow run 42 (review
       measurements)
   * - S10
     - ``spare_ls2_0``, ``spare_ls1_1`` and ``spare_ls3_1`` stand 1.9, 2.1
       and 2.7 um from a line-store macro, against the section's 3 um. The
       margin is applied to the chosen register's centre, the group's rows
       then spread about 0.9 um to each side, and the floorplan check tests
       only overlap with the keep-out and the blockages. The rest was worked
       and holds. No group lies in the keep-out or a channel, the nearest is
       17.3 um below the keep-out, and the address registers just under the
       keep-out reach ``spare_ls1_1`` to the south (+188 ps at SS,
       estimate). 51 registers lie in channels, and the routed fix at
       ``u_ls1.address[0]`` ran 33 um of each of its two nets through its
       channel (M5 for the new net, M2 and M3 for the old one), with no
       wire below M6 in the keep-out.
     - low
     - The plan words the margin as one for the group's site and says that
       a cell can stand 2 um from a macro. The floorplan check tests the
       keep-out and the placement blockages, not the margin.
     - Final DEF of flow run 42 and the routed trial (review
       measurements); ``make check-keepout`` on the ECO's layout
   * - S11
     - A risk, not shown on a layout. The spare flop has only QN. A flag
       delayed by a cycle whose flop must hold the RTL register's value, not
       its complement, needs an inverter before D as well as after QN, which
       takes both inverters of the group, and a complemented register may not
       pair in the register-by-register equivalence. A used flop stays off the
       chains with SE and SI tied, so the cone that it feeds has an unscanned
       source. Restitching it in metal changes the length and inversion of a
       chain.
     - low
     - The plan's table counts an inverter with the flop, says when both
       are needed, and that a used flop stays off the chains with its reason
       in the record, or its chain's new length and inversion are given.
     - The sign-off's equiv and rtl checks and ``make check-scan`` on the
       ECO's netlist
   * - S12
     - Names carry a copy number on every gate kind
       (``spare_apb_3_aoi21_0``, ``spare_apb_3_buf_0``), not only where a
       group holds two. The LVT SDFHx1 is not the flop of every register,
       since three scan flops have another size or Vt and the eight reset
       synchronizer flops are DFFHQN. u_timing gets a group for every 81
       registers and u_lsw one for every 97, against the stated 100 to 300.
     - low
     - The three sentences are reworded in the plan.
     - Final DEF of flow run 42 (review measurements)
   * - S13
     - Worked and found to hold. Groups sit in denser spots than the average
       (a median of 0.49 against 0.27 over 10 x 10 um windows, seven groups
       above the design's 90th percentile, ``spare_apb_2`` at 0.75), and
       global route still ends with no overflow at 7 to 20% usage. Five
       outputs of each group, the flop's QN included, were put on 250 new
       nets and routed with the 50 tie nets on a copy of the database. The
       router began with 37 faults on M2 and ended with none in its third
       pass, moved 2 neighbouring nets and left all cells in place, so the
       M1 pins between the rails can be reached from M2.
     - none
     - None needed, since each spare pin was reached.
     - ``5_1_grt.log`` of flow run 42 and the routing trial on a copy of its
       database (review measurements)
   * - S14
     - Worked and found to hold. Each spare flop arrives within -9.9 to
       +7.9 ps of its group's registers at SS and -5.2 to +6.2 ps at FF,
       inside the 29.9 ps skew. The mirror-side fix through
       ``spare_readout_6_flop`` kept +28.6 ps of hold at FF and +809 ps of
       setup to ``mir_sol`` (estimates). The cost is 50 sinks and three leaf
       buffers that drive only spare flops over 63, 74 and 34 um of wire,
       about 83 uW at TT. A flop with its clock tied off would save that,
       but a change that used it would add a sink to a leaf, which the
       ``[frozen]`` clock_tree item reports, and its arrival and hold would
       have to be timed anew.
     - none
     - None needed. The plan gives the cost.
     - Clock arrivals of flow run 42 at SS and FF on its SPEF (review
       measurements); ``make check-clock-tree``
   * - E1
     - Worked and found to hold: every refusal reason of the specification
       ends in ``u_apb.apb_pslverr``, whose ``QN`` (``_10121_``) the patch
       takes with ``loaded`` into ``spare_apb_7_nor2_0``, and ``pwrite`` at
       ``spare_apb_7_nand2_0`` keeps an erroring read from setting the flag.
     - none
     - None needed.
     - ``+test=refusals`` (every reason, a good write and an erroring read
       beside each); the register file's unit bench; sign-off ``equiv`` and
       ``rtl`` of release 3.2
   * - E2
     - Worked and found to hold: the APB reset is synchronized on entry too,
       so a refused write that completes at the first edge after the pin
       falls sets the flag, and ``apb_irq`` can be high for up to three
       ``clk_apb`` cycles after the pin falls before the reset clears both
       bits. A check of ``apb_irq`` must allow that.
     - none
     - None needed. The testbench's ``apb_irq`` checker stops judging when
       the pin falls, as for the other bits.
     - ``+test=refusals`` (a refused write completing before, at and after
       the edge that enters reset, and one waiting through it)
   * - E3
     - Worked and found to hold: an access whose setup phase is the first
       cycle out of reset is loaded and completes as any other. A shadow or
       ``COMMIT`` write right after an APB reset may be refused while the
       synchronized acknowledge is still 1, which the specification allows,
       and then sets ``WRITE_REFUSED``.
     - none
     - None needed. The testbench's model decides each write's refusal.
     - ``+test=refusals`` (APB resets in mid-traffic with a read set up in
       the first and second cycle out of reset)
   * - E4
     - Worked and found to hold: a set needs ``pslverr`` = 1 and the clear
       strobe ``_32904_`` needs ``pslverr`` = 0, so they never meet. A read
       in the next access returns the bit set.
     - none
     - None needed.
     - ``+test=refusals`` (a read and a W1C right behind each refused write);
       the register file's unit bench (back-to-back cases)
   * - E5
     - The plan gave 40 ps or more of hold from the APB inputs at FF, from
       estimated wires. Routed, the worst is 39.7 ps (``apb_pwdata[5]`` to
       ``spare_apb_7_flop``), met with no hold buffer added.
     - low
     - The plan gives the routed figure beside the estimate; ``runs/eco2.rst``
       gives every new path's routed slack.
     - Sign-off ``slack`` of release 3.2; ``make eco-paths`` on its
       extraction
   * - E6
     - Worked and found to hold: both used spare flops arrive within 4.3 ps
       (SS) and 1.8 ps (FF) of the ``clk_apb`` mean, and every ``clk_apb``
       port register stays within 7.4 ps.
     - none
     - None needed.
     - ``make check-port-registers`` on release 3.2's layout
   * - E7
     - Worked and found to hold: each spare flop's ``D`` is the next value in
       true polarity and its ``QN`` feeds every gate behind it; the reset
       enters the ``D`` logic through ``net1812`` and ``_32962_``; both sit
       on ``clk_apb`` leaves; ``SE`` and ``SI`` stay on their tie nets.
     - none
     - None needed.
     - Sign-off ``equiv`` and ``rtl`` (with ``scan_en`` = 0);
       ``make check-scan`` (16 chains, the same lengths); ``make
       check-reset-x``
   * - E8
     - The plan counted the 18 cells' own faults as the scan cost. Those were
       untestable in release 3.1 too. The new loss is ``_40762_``, the
       ``apb_irq`` term of pairs 0 and 1, which can no longer be observed
       while the unscanned flags are unknown.
     - low
     - The plan states the loss. Restitching the flops into chain 14 would
       remove it at the cost of a longer change.
     - Not covered: the project runs no test pattern generation.
   * - E9
     - The stage reports 36 nets routed again, the nets whose pins changed;
       the sign-off counts 37, because the router moved the neighbour
       ``_31176_`` to clear two M2 markers.
     - medium
     - The plan and the goal's comment say that the router may move a
       neighbour; the goal allows 40.
     - Sign-off ``frozen`` (``nets_rerouted`` 37) and ``goals``
   * - E10
     - The stage reroutes every touched net end to end, so the tapped nets
       (``port_apb_pwdata_5_5748`` 96 to 132 um of wire, ``net440``,
       ``net473``, ``net3577``) are the change's longest, not the enable's
       two nets, and the patch's comment put ``rebuffer3577`` beside its
       load, 88 um away.
     - low
     - The plan and the patch's comment say so.
     - Sign-off ``slack`` and ``electrical`` of release 3.2
   * - E11
     - DRC and LVS had not been run on the patched layout. The change
       touches 46 of the 616 windows of the sign-off's grid.
     - high
     - The DRC draws were chosen from 77 probed draws to judge the touched
       windows: the default draw and ten seeds judged 41 of the 46 with no
       marker. The other five lie 91 to 100% over line-store macros, and no
       probed draw picks them, so the deck judged the change there in no
       run. LVS passed.
     - Sign-off ``drc`` and ``lvs`` of release 3.2 and the ten chosen
       draws, with ``drc_windows.py --need`` (``runs/drc_coverage.rst``);
       five windows not covered
   * - E12
     - ``changed_windows.py`` and ``drc_windows.py`` defaulted to release 1.0's
       die (282.69 x 218.70 um, 29 x 22 windows), and ``changed_windows.py``
       silently wrote a wrong list with it.
     - medium
     - ``changed_windows.py`` takes the die from the layout and refuses
       another; ``drc_windows.py`` defaults to release 3.1's outline.
     - ``changed_windows.py`` with ``--die 282.69 218.70`` on release 3.2's
       layout stops with an error (seen once)
   * - E13
     - Worked and found to hold: no changed segment lies within the double
       spacing of the clock's non-default rule, which the sign-off's routing
       check does not judge.
     - none
     - None needed.
     - The review's own comparison of the two DEFs. No project check
       covers it.
   * - E14
     - Worked and found to hold: round ``spare_apb_7`` and ``spare_readout_5``
       the wires use 7 to 17% of the tracks on M2 to M5, about one point
       more than release 3.1, and the router converged in two passes.
     - none
     - None needed.
     - Sign-off ``routing`` of release 3.2; ``make check-keepout``
   * - E15
     - After the change ``spare_apb_7`` keeps only its ``xnor2`` and tie
       cells, and the nearest free ``clk_apb`` flop is about 95 um from the
       register file's control. The plan did not say so.
     - low
     - The plan says that a further change there needs new base layers or
       long nets.
     - The ``used`` column of ``views/spare_groups.csv``
   * - E16
     - The patch picked spares by name alone and would have taken a spare
       that an earlier change had used.
     - low
     - The patch takes only free spares of the right cell and clock, and
       checks its interrupt and enable taps against their release 3.1
       drivers.
     - ``make metal-eco-case``: the patch on release 3.2's own database
       stops at its tap checks
   * - E17
     - The specification gave the unlisted-address rule twice.
     - low
     - One statement is kept.
     - None needed.
   * - E18
     - The release probe of the specification (write 1 to ``IRQ_ENABLE``
       bit 5 and read it back) also loads bits 4:0 and can raise
       ``apb_irq`` when ``WRITE_REFUSED`` is already set.
     - medium
     - The probe reads ``IRQ_STATUS`` first, since bit 5 set already means
       release 3.2, and otherwise restores ``IRQ_ENABLE`` after the
       read-back.
     - ``+test=refusals`` (the probe with the flag set and clear, with and
       without other enables; seen failing on a planted fault that clears
       the flag on an ``IRQ_ENABLE`` write)
   * - E19
     - Two sentences of the specification were loose: the clearing write was
       not named, and the other resets were given a wrong reason.
     - low
     - The clearing write is named and the reason is gone.
     - None needed.
   * - E20
     - The plan's section did not say which checks had run on the patched
       layout.
     - medium
     - ``runs/eco2.rst`` and ``runs/release_3.2.rst`` list every check run on
       it.
     - The record sign-off of release 3.2 and ``make pd-checks``
   * - D1
     - A 3840-pixel line with the input always valid. Word w of the live
       row is beats 2w and 2w+1. Two cycles after the word's read the window
       still uses beat 2w-1, so the two-entry slice holds beats 2w-1 and 2w,
       ``fbi_ready`` is 0 and beat 2w+1 cannot enter. A write of line store
       0 two cycles after the read waits for it, and the window stops at the
       first word edge of every frame. A staging word that doubles as the
       live word slips the write by two cycles a slot (960 Mpix/s).
     - high
     - Line store 0 writes in the last cycle of its slot, straight from the
       slice's two entries that hold the word, and a 60-bit tail keeps the
       word's last two pixels for the next slot's first two phases. Line
       stores 1 to 3 keep the write two cycles after the read.
     - ``+test=workload`` on ``sfg_w256`` (at least 1199.9), the D1 cases of
       the main testbench (16-pixel lines, back-to-back frames, flush rows, a
       stall in each cycle of the slot, a core reset with half a word, a
       stalled capture), the writer's unit testbench and ``make
       lockstep-levels``
   * - D2
     - The derivative read ``sfg``'s constraints, whose 10% derate named
       only the 256 x 128 macro. The 256 x 256 macro's read was timed at
       218 ps instead of 240 ps, and a constraint matched nothing.
     - high
     - The shared boundary file takes the macro list from a level's mode
       file, with ``sfg``'s list as its default, and the derivative has its
       own mode files in ``constraints/w256``.
     - The sign-off's ``sdc`` and ``slack`` checks of ``sfg_w256``; a path
       through a wide macro's read at SS shows 239.8 ps
   * - D3
     - The plan placed the clk_core pin at the middle of the south edge and
       said that no pin moves. Release 3.2's pin is at x = 130.716 um, 8 um
       west of the middle, and the south gap of the plan's rows left it
       1.8 um from line store 3's macro, so the pin script moved clk_core
       and ``rst_core_n`` by 11.2 um.
     - medium
     - The plan gives the pin's real position. A 28 um gap over the pin
       let the capture registers spread beside their macros and the global
       route overflowed on 8 edges, so the gap is 12 um and clk_core and
       ``rst_core_n`` move 18.2 um east along the south edge into it. The
       integration notes list both moves, and every other pin keeps release
       3.2's place.
     - The derivative's floorplan (its pins against release 3.2's floorplan
       DEF) and ``check-abstract``
   * - D4
     - A source that offers a beat in half of its cycles. The derivative's
       two-entry slice held only the current slot's beats, so each cycle by
       which a slot's first beat missed the slot's start cost an advance:
       452 of 30,725 advances lost against ``sfg``'s 28, while the
       specification said that throughput held on both levels.
     - medium
     - A third slice entry holds the next slot's first beat (33 lost
       advances in the same case), and the specification says that a
       pausing source may cost the levels different numbers of advances.
     - ``+test=stalls`` and the extra ``+test=stall`` on ``sfg_w256``, the
       writer's unit testbench and ``make lockstep-levels``
   * - D5
     - The plan gave no clock-tree, skew-schedule or hold figures for the
       derivative, and two shared scripts named only the 256 x 128 macro.
     - low
     - The plan's section gains the derivative's clock tree and schedule,
       and the shared scripts take the macros from the level.
     - The derivative's skew schedule, ``check-clock-tree`` and
       ``check-cells`` on its layout
   * - D6
     - The plan said that the wide macros take 1,124 um2 less than
       ``sfg``'s, which is the ping-pong macros' area. They take 128 um2
       less, and the starting utilization is about 52.1%.
     - low
     - The plan gives the right saving and the utilization from the first
       synthesis.
     - ``check-cells`` on the derivative's floorplan
   * - D7
     - A stall of the output between a bad beat's transfer and its framing
       check delays the count by the stall (24 cycles on a 64 x 4 frame),
       against the specification's four core cycles. ``fbi_ready``'s two in
       eight cycles holds only without stalls.
     - low
     - The specification states both in advances of the filter, and the
       plan says that the second beat is judged when the word is stored.
     - The framing cases of ``+test=frames`` on both levels and ``make
       lockstep-levels``
