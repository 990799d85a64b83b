Design review
=============

The plan was reviewed against the requirements before design work, a second time later, a third time for the
power and area recovery of release 1.1 (rows P1 to P5), a fourth time for the metal-only change of release 1.2
(rows E1 to E5), a fifth time for the base-layer release 1.3 (rows F1 to F5), and a sixth time for the functional
change of release 1.4 (rows G1 to G5). Each row below is a fault that a concrete case showed, the fix now in the
specification or the flow, and the bench run or layout run that covers it.
Bench runs are named by their ``+test`` plusarg. The comparison ``compare`` runs in the same bench run as ``seven``,
after it (``+test=seven +then=compare``). It offers the west stream of the stall case once with ``e_ready`` high,
checked against the model, and then three times after a reset with random ``e_ready`` patterns, and each of these
stalled passes must give the symbols and reports of the unstalled one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Clock gates enabled by the registered ready and the group's valid cannot load a bubble. With slot 5 empty, a
       stage keeps slot 4's symbol with its valid high, and the next stage takes it twice.
     - high
     - Valid bits, tags, the slot counter and control state are gated by the registered ready alone. Only payload
       registers add their own valid. Loop state is written only by valid symbols.
     - ``seven`` (one slot always empty) and ``rate655``, both against the model.
   * - O2
     - A hold register after a staging memory that loads after every read, even when frozen, takes context 3's
       word over context 2's when ready falls between two reads. The same holds for the table.
     - high
     - The hold register freezes with the pipeline. A one-entry skid per memory catches the read of the last
       advancing cycle and is drained first on resume.
     - ``stall``, with falls of ``e_ready`` in every slot phase and random patterns, against the model, and
       ``compare`` (stalled passes against an unstalled pass). The planted fault in the sign-off configuration that
       leaves the registered ready out of the clock gate of the carrier loop's integrator stage is caught.
   * - O3
     - A timing correction that lands a fixed number of cycles later reaches symbol n + 1 or n + 2 instead of
       n + 3 when the ring starves, so decisions depend on arrival timing and stalls.
     - high
     - A three-entry correction queue per context advances only on that context's valid symbols. The model defines
       the delay in symbols.
     - ``rate655`` (starved rings), ``stall`` and ``compare``.
   * - O4
     - Configuration packets and table reads that run while the pipeline is frozen change which symbols use a new
       loop gain or which taps a burst reads.
     - high
     - The whole block freezes on the registered ready, ingress included, behind a two-entry west queue. Each burst
       copies its profile and gains at its first descriptor and reads its entry in stream order.
     - ``config``, ``stall`` and ``compare`` (a loop gain write while two bursts of that profile are open, in
       stalled passes against an unstalled pass).
   * - O5
     - With the peak at offset 8 the last symbol's window needs samples past the last one sent, so the context
       bubbles forever and never frees.
     - medium
     - The first descriptor carries the symbol count. Samples past the last one read as zero in the model and the
       RTL. The burst ends after that many symbols.
     - ``offsets`` (peaks at offsets 0 and 8, timing offset 4095).
   * - L1
     - A reset while ``e_ready`` is low clears nothing behind gated clocks, and at power-up an unknown valid gives an
       unknown gated clock.
     - high
     - The internal reset forces every clock gate open.
     - ``reset`` (a mid-traffic reset with ``e_ready`` held low, five bursts in the pipeline, three done reports
       queued and a last symbol waiting at the east port, then a beat offered in the first cycle after reset ends),
       ``compare`` (each stalled pass starts with a reset through which ``e_ready`` is low) and the four-state
       reset simulation.
   * - L2
     - Burst B waits for burst A's write-back on the same entry, B's ring fills, ``w_ready`` falls, and A's remaining
       segments are stuck behind B. A ninth opening waits for a context that never frees.
     - high
     - A burst may open on an entry only after the previous burst on it has sent its last segment, and at most
       eight bursts are open. A first descriptor that breaks either rule gets an error report.
     - ``entry`` (long and short burst on one entry at full load) and ``errors`` (ninth opening, busy entry).
   * - B1
     - A stage budget of 830 ps is 4 to 6% high once the scan flip-flop's clock-to-output and setup at the slow
       corner are counted, and a derated typical SRAM view hides about 60 ps of read delay.
     - medium
     - Stages are planned at 780 ps and carrier-loop stages at 750 ps. SRAM paths are designed for 300 ps
       clock-to-output and 70 ps setup, and figures that rest on the SRAM views are marked as estimates.
     - Placed timing at the slow corner with scan flip-flops, clock gates, 5% derates and 30 ps setup uncertainty,
       recorded in the runs table.
   * - R1
     - A decoder that raises ``e_ready`` only after it sees a valid hangs the block, because the empty pipeline is
       frozen by the low ready and never produces a valid.
     - high
     - The interface requires ``e_ready`` to be independent of both valids. The top module asserts that ``e_ready``
       is not low for 1,024 cycles while both valids are low.
     - The assertion, seen to fire on a bench patched to wait for valid (a planted fault in the sign-off
       configuration).
   * - R2
     - A context frees after its last symbol while its last segment has not arrived. The late segment then enters
       a new burst's ring or has no defined outcome.
     - high
     - A context frees only after its report has left, its write-back is done or dropped, and the last beat of its
       last segment has been accepted. Later beats of the ended burst are discarded.
     - ``errors`` (a last segment that arrives after the last symbol could be computed).
   * - R3
     - Adding the stored timing offset to a whole-sample peak starts a burst up to 0.4 symbol off when the modem's
       arrival moves by a fraction of a sample between bursts.
     - high
     - The fractional peak position is judged from the peak's neighbours with a metric within 3% of ``|C|``, an
       end of the range takes its missing neighbour from the pulse's curvature and keeps the estimate inside the
       range, and the burst starts at the position with the stored fraction nearest that estimate, or at sample 0.
     - ``offsets`` (a second burst 0.2 sample later than the first), the model's unit test of the rule, and the
       start checks against the symbols sent (symbol 0 at 7.0 to 7.5, a modem's chain moving 0.2 sample per burst).
   * - R4
     - A tag reused while its previous burst still has symbols to send mixes two bursts under one tag at the east
       port.
     - high
     - A tag stays in use until its burst's done report has left. A first descriptor that reuses it waits, or is
       an error if the old burst is still open.
     - ``errors`` (a tag reused right after its burst's last segment).
   * - R5
     - No unit measures the gain that the burst writes back, so the stored gain never changes and a modem whose
       level falls keeps being sliced with the wrong gain.
     - medium
     - A decision-directed gain loop updates the gain accumulator with every symbol, and the burst writes back the
       final gain.
     - ``acquisition`` and ``config`` (bursts that start from a wrong stored gain), against the model.
   * - R6
     - A reset in the middle of a three-beat modem entry write lets a parser that restarts idle read tap bits as an
       address and overwrite another entry.
     - high
     - Packet starts have their own beat kinds. After reset the parser discards beats until a packet start, and
       continuation descriptors with no open tag give an error report.
     - ``reset`` (a reset after the first data beat of an entry write, after which the stream resumes with a
       continuation descriptor of a closed burst in the first cycle and then the rest of the cut write).
   * - P1
     - Scan chains sorted inside each branch from the latest clock to the earliest end each branch on its earliest
       flip-flop and start the next on its latest, so every crossing between gated branches launches early and
       captures late, on top of the branch offset.
     - high
     - Each crossing leaves the latest flip-flop of one branch and enters the earliest of the next, the leaves of a
       branch follow their clock arrival, and the branches of a band go from the latest to the earliest. Crossings
       and hops inside a branch are counted apart.
     - The stitch's own count of crossings and inside hops under the hold margin at FF before repair, and the hold
       buffers on scan inputs by stage, against release 1.0 (hold buffers by class, in the run records).
   * - P2
     - Aligning the branches at FF with delay buffers cannot clear hold between branches, because the derates on
       two unshared subtrees cost more than the reconvergence credit gives back.
     - high
     - The logic class is sized from FF hold slack with derates and reconvergence credit, counted by the pair of
       clock gates that exchange the short paths. Its buffers stay in the budget with that cause.
     - The hold report before repair (endpoints between branches at FF, the gate pairs), before and after.
   * - P3
     - The hold budget did not close: removing every scan and SRAM buffer still left more than the total aim.
     - medium
     - Release 1.0's repair buffers are counted by the endpoints they reach and by the stage that added them, and
       each class has its own aim. The total aim is 2,500.
     - Hold buffers by class and stage in release 1.1 against release 1.0: 1,635 against 4,217 (release run of
       4da1e39, equal to its record run's), with the ECO class's three remedies in the RC correlation record.
   * - P4
     - An SRAM clock advance chosen from SS setup slack gives too little at FF, where SRAM input hold binds, so
       most SRAM hold buffers stay.
     - medium
     - Each SRAM's advance is set from its input hold at FF and checked against its input setup at SS, the chip
       enables and addresses included. Both corners' values are in the specification's clocking section. A hung
       SRAM clock fed from farther than 60 um takes repeaters, so that its advance at FF follows the one at SS.
     - SRAM input hold at FF and setup at SS for each SRAM before repair, and the hold buffers on SRAM inputs by
       stage, against release 1.0.
   * - P5
     - The power split counted the clock twice. Non-macro power is 40.4 mW, of which 9.2 mW is the clock network,
       and with LVT and SLVT only, a threshold swap can move only the SLVT cells.
     - medium
     - The baseline is 40.4 mW of non-macro power, each lever's share is reported on the same workload, and the SLVT
       count must not rise above 4,110.
     - The power split in release 1.1 against release 1.0, on the sign-off workload: 38.11 mW outside the macros
       against 40.41 mW, the clock network 6.71 against 9.15 mW (release run of 4da1e39).
   * - E1
     - The frozen check's start comes from the same build as release 1.2, so a rebuild that differs from the
       released layout would still pass, and the metal change would land on a base that was never handed off.
       Release 1.1's record holds no checksum of its GDS or DEF.
     - high
     - The start is compared with release 1.1 as released: the checksums of release 1.1's own final DEF and GDS,
       kept from its release run, against the start's, and a frozen run of release 1.2 against that DEF. Each
       release record from release 1.2 on lists the checksums of its hand-off files.
     - The start comparison in ``runs/release_1.2.rst``. Release 1.1's release build was lost with its machine
       before release 1.2's release run, so that record compares the start's sign-off figures with release 1.1's
       record figure by figure (release run of ea0e586, and a sign-off run of its final database), and lists the
       checksums of release 1.2's hand-off files.
   * - E2
     - Moving ``clkbuf_leaf_43_clk/A`` to a tie net with every other wire kept leaves the clock net's wire ending on
       the pin, a short between the clock and the tie net. Routing the clock net again moves the arrival at the
       history gates that the tree step hung there, and no cell is free to realign them.
     - high
     - The two clock nets that lose a load are changed nets and are routed again with the tie net. The clock
       arrival at every sink of both nets is reported at SS and FF before and after.
     - The routing and lvs items of the release run of ea0e586 (passed). The gate in a working build reported the
       arrivals at every sink of both nets, but that table was not kept; ``runs/release_1.2.rst`` lists it as open.
   * - E3
     - Routing only the changed nets can stop with DRT-1231 at an unchanged pin when a new marker lies near kept
       wires that cross a gcell line on their own pin shape, and a retry in the same session left stale markers.
     - medium
     - The ECO stage's crossing rule applies and the nets it names are routed again too. Routing runs in a fresh
       session, and after a DRT-1231 stop another session starts from the edited database.
     - ``nets_rerouted`` of the frozen check (38), the mask layers that differ (11 of 39, M1 to M6) and 0 router
       markers, in ``runs/release_1.2.rst`` (release run of ea0e586). No session stopped on DRT-1231, so the new-session
       path was not exercised.
   * - E4
     - A metal-only release cannot add a hold buffer, and the margins are small (setup +8.4 ps at SS, hold +7.0 ps at
       FF, clock pin slew 55.2 ps at TT). Without a gate a miss would show only in the release run.
     - high
     - After the change in a working build, ``make metal-eco-gate`` extracts both databases, times both modes at SS
       and FF and the clocks at SS, TT and FF, compares every endpoint, and fails unless every margin holds. The
       record and release runs start only after it passes.
     - The gate's timing table in ``runs/release_1.2.rst`` (working build at 958534e, gate scripts of 84de1dc; passed).
   * - E5
     - Six scripts and the project's checks read the final stage's database. Written there, release 1.2 would be its
       own frozen start; left elsewhere, integration would get release 1.1's netlist and SPEF beside release 1.2's
       GDS. Pointing the final timing script at a new file changes an input of the final stage.
     - medium
     - Release 1.2 goes to a folder of its own. The view, path, hold and check rules and the sign-off configuration
       read it through one variable, the new stage times its own result with a script of its own, and ``make
       signoff`` depends on it. The final stage's inputs stay as at release 1.1.
     - The views, checks and sign-off of the release run of ea0e586, which read release 1.2's database.
   * - F1
     - A new ECO routing session started from the stage's input database reruns the same repair and the same route,
       since ``eco.tcl`` wrote only its output. The DRT-1231 stop at ``skid_entry_q[44]/D`` repeated at 8 and 4
       threads, so every new session would stop the same way, and pins carried onto the input database name hold
       buffers that the repair has not yet added.
     - high
     - Each ECO round repairs in one session (``flow/eco.tcl``), which writes its edited database after the
       incremental global route, and routes in sessions of their own (``flow/eco_route.tcl``) that start from that
       database. The stopping pins go to a file whose nets lose their wires first in the next session. A session
       that stops on DRT-1231 exits with status 3 and make starts another, up to ``ECO_ROUTE_SESSIONS`` (3). A
       router marker that remains fails the round.
     - The ECO sessions of each round in the release 1.3 record (``runs/release_1.3.rst``), and ``make eco
       ECO_FORCE_STOP=1`` in a working build, whose first routing session of round 1 stops by script and whose
       second finishes with 0 markers (``runs/eco_route.rst``).
   * - F2
     - The locked ``reset`` case reuses tag 33 after the reset for a new 260-symbol burst and expects code-3 reports
       for tags 33 and 34 from cut continuations, so a per-tag "no word after the reset" check fails on correct RTL.
       The bench excluded tags with expected output for this reason.
     - medium
     - The cut-burst check works per burst. After the reset every word with a cut burst's tag must be the case's
       next expected word of that tag, in order, and a cut tag that the case does not use again gives no word.
     - ``reset`` on the RTL, and on both netlists in the record and release runs of release 1.3. Faulted copies that
       let a cut burst's symbol out after the reset fail it, for tag 33 (used again) and tag 35 (not used again)
       (``runs/reset_checks.rst``).
   * - F3
     - The +5 ps margins were judged only in a working build. A release run at +0.5 ps of FF hold would pass sign-off
       (slack not negative) and the record (2% of the period, 19.5 ps).
     - medium
     - ``make check-margins`` is one of ``make checks``, which ``make signoff`` runs on the hand-off database, so the
       release run itself fails under a margin. It also holds the recovered figures of row F4.
     - The margin check in the working build, the record run and the release run of release 1.3
       (``runs/release_1.3.rst``), and ``make check-margins-fails``.
   * - F4
     - The gate's aims (1,700 hold buffers, 38.5 mW, 4,110 SLVT cells) let a rebuild give back 55 buffers, 0.35 mW
       and 1,204 SLVT cells of what release 1.1 recovered.
     - low
     - Each aim is release 1.2's figure plus the record's 2%: at most 1,668 hold buffers, 38.86 mW outside the macros
       and 2,852 SLVT cells. ``make check-margins`` holds all three.
     - Release 1.2 against release 1.3 in ``runs/release_1.3.rst``.
   * - F5
     - Make's folder variable and ``handoff`` in ``signoff/ubr.toml`` both name the hand-off, and ``make signoff`` did
       not override the second. With the change list empty a working or seeded build still holds release 1.2's
       ``metal_eco/ubr.odb``, so sign-off could judge release 1.2's layout while the views read release 1.3's.
     - medium
     - ``HANDOFF_DIR`` is the one name. Every ``signoff run`` that make starts passes ``-D handoff=$(HANDOFF_DIR)``,
       the configuration's default is the same folder (``build/flow/final``), and ``make metal-eco`` removes a
       ``metal_eco`` folder when the change list is empty.
     - The record and release runs' reports, which name ``build/flow/final/ubr.odb`` (the margin check fails
       unless the report names the hand-off database), and the hand-off checksums, which list the final stage's
       files.
   * - G1
     - The mid-traffic reset held ``e_ready`` low from 12 cycles before ``rst_n`` fell to 3 cycles after it rose, and
       the power-up and compare resets meet drained queues, so no run had ``e_ready`` high in the cycle after edge
       L. A check on east transfers passes on release 1.3's RTL, and a mutant that drops the east gates survives.
     - high
     - In the several-edge mid-traffic reset of ``reset`` and in the one-edge mid-traffic reset of
       ``reset_one_edge``, the patched bench drives ``e_ready`` high in the cycle after edge L while a last symbol
       and a done report wait. On release 1.3's RTL the last symbol 2754 of tag 27 and the done report of tag 26
       leave at edge L + 1, and the failure names them.
     - ``reset`` then ``reset_one_edge``, failing on release 1.3's RTL and passing on the patched RTL and both
       netlists in the record run of 4c5413c and the release run of 45af0d6 (``runs/release_1.4.rst``). The pulse masked a control mutant that leaves the internal reset out of
       a frozen clock gate's enable, so the same run ends with ``reset_frozen``, the several-edge mid-traffic reset
       with ``e_ready`` low throughout, which catches it.
   * - G2
     - The plan allowed ``rst_early`` or ``port_reset`` in the RTL and in the netlist edit. The two differ in states
       that ``equiv`` and ``rtl`` compare, and flat synthesis may merge the two ORs. ``port_reset`` would also make
       ``reset_q`` a new port register.
     - medium
     - One signal, ``rst_early``, in the RTL patch and in the edit. ``eco/edit.tcl`` taps the net ``rst_early`` or a
       net that carries it through buffers only, and stops otherwise.
     - ``equiv`` and ``rtl`` of the change's configuration, and the port register check, in the record run of
       4c5413c and the release run of 45af0d6 (both passed).
   * - G3
     - Both planted faults patch ``rtl/`` and ``tb/`` and had no build step, while the change's configuration reads
       patched copies under ``build/``, so a fault would never reach the design that is judged.
     - medium
     - Each fault of ``signoff/ubr_eco.toml`` runs ``make eco-sources``, which makes the copies again from the
       faulted sources through the patches. The bench patch keeps clear of the lines that the bench fault rewrites
       and applies after it with no fuzz.
     - ``faults`` of the change's configuration in CI and in the record run of 4c5413c and the release run of
       45af0d6 (2 of 2 caught in each).
   * - G4
     - Release 1.3 holds its ``func`` margins by 0.35 ps of setup and 0.11 ps of hold, and release 1.2's reroute of
       a few hundred nets moved over 400 FF endpoints by more than 1 ps. The plan had no gate before the record run
       and no repair.
     - medium
     - ``make eco-gate`` compares release 1.3's and the changed database endpoint by endpoint in both modes at SS
       and FF before any record or release run. A hold repair within 1,668 hold buffers is allowed and counts in
       the cell target.
     - The gate table in ``runs/release_1.4.rst`` (working build, before the record run); the release run of
       45af0d6 gave the same margins on its own hand-off database (``make check-margins``).
   * - G5
     - The bench judged only after ``rst_n`` had been sampled low three times and counted ``w_ready`` rises only
       while judging, so after a one-edge reset the rise count missed one and nothing was checked until the next
       reset.
     - low
     - The bench patch judges from edge L, keeps the several-edge mid-traffic reset, runs the locked ``reset`` case
       a second time in the same run with one-edge resets (``reset_one_edge``), and gives ``config`` a one-edge
       power-up reset. ``+then`` takes a list, so the run is ``+test=reset +then=reset_one_edge,reset_frozen``.
     - ``reset`` then ``reset_one_edge`` and ``reset_frozen``, and ``config``, on the patched RTL and both
       netlists in the record run of 4c5413c and the release run of 45af0d6.
