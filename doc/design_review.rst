Design review
=============

The plan was reviewed three times before design work went on, each time by
reviewers who had only the requirements and the plan of that moment. They
worked concrete cases through it and reported only faults they could show.
The first review covered the architecture (findings A1 to A15). The second
covered the refined specification with its formats and update rule (S1 to
S12). The third covered the revision that the second review caused (R1 on).
A later reading of the plan, after the design was built, gave the cases C1
to C6, and the late change had its own review (E1 to E6). The wider uplink
channel of run 043 was reviewed in the same way (F1 to F6), and so was the
narrower west strip of run 059 (G1 to G4), which release 1.1 applies.
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With tx_out_ready captured in a flop, a stall that ends delivers a sample twice and a stall that starts loses one.
     - high
     - tx_out_ready drives the output register's load enable and the buffer's pop directly.
     - bench run stalls
   * - A2
     - A 7-entry output buffer against a credit round trip of 10 cycles gives 700 samples per 1,000 cycles.
     - high
     - The buffer covers the whole credit round trip.
     - bench run workload (tx_samples_per_kcycle)
   * - A3
     - A reset of one side of the observation FIFO lets the other side see a mixed Gray pointer and replay stale samples.
     - high
     - Either reset flushes both sides, pointers are ignored while a reset crosses, errors are discarded until the next block.
     - bench run resets
   * - A4
     - Transposed partial sums that advance every cycle combine the wrong samples after an input bubble.
     - medium
     - Partial-sum and alignment registers advance only on valid samples.
     - bench run stalls
   * - A5
     - Secant reads, commit and host access all need live port 0, so a host access can hang or corrupt the sums.
     - medium
     - Adaptation pauses for commit and host access; commit waits for the last update's write.
     - bench run tables
   * - A6
     - An output stall of 3 cycles makes the measured latency 10 and shifts the reference history by 3 samples.
     - medium
     - Latency is defined for unstalled samples; the history advances when a sample leaves tx_out.
     - bench runs stalls and adapt
   * - A7
     - A clock-gated loop forwards a value that a host write has since replaced.
     - medium
     - The forwarding history is cleared whenever the loop pauses or another writer uses port 0.
     - bench run tables
   * - A8
     - A host write 10 cycles after a core reset collides with init; a held request is taken as new after a core reset.
     - medium
     - No request is accepted before init ends; a transfer in flight at a core reset ends with a defined outcome.
     - bench runs registers and resets
   * - A9
     - scan_en held at a constant in both modes leaves its buffer tree untimed.
     - medium
     - scan_en is free in shift mode and timed as a scan port.
     - sign-off timing, shift mode
   * - A10
     - The cell estimate was about 13% low against the specification's figure for a tap.
     - medium
     - Re-estimated at about 48,000 cells; the first synthesis records the count for two and three taps.
     - first synthesis run
   * - A11
     - Two definitions of utilization differ by about 2.5 points on the final layout.
     - medium
     - The 46% is defined at floorplan on the netlist with scan flops, reported by the project's own script.
     - floorplan check in CI
   * - A12
     - SRAM port-1 address pins span the macro and cannot meet the macro's 0.04 ns slew limit.
     - medium
     - The pins are listed for sign-off with their reason and held to the SDC's transition limit, with a strong driver beside each.
     - sign-off electrical check
   * - A13
     - The update loop needs about 11.9 ns of 12.8 ns at the slow corner.
     - medium
     - The loop is restructured from the start and placed in its own channel; each restructuring is proved equivalent to the frozen reference.
     - loop proof, placed timing of the loop
   * - A14
     - The locked ceiling of 80,000 cells reads as loose against the planned 40,000.
     - medium
     - None: the ceiling allows for synthesis settings and scan; the README tracks the measured count.
     - synthesis cell count
   * - A15
     - Sign-off adds the locked 5 mW per SRAM to the macro's Liberty power, so each SRAM is drawn at about 7.9 mW.
     - medium
     - None: stricter than the specification; the README marks SRAM power as an estimate.
     - sign-off ir check

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At count 128 and above a zero-mean projected error of plus or minus 3 moves the gain down by 1 on every second update, because the step is shifted toward minus infinity.
     - high
     - The step T and the weighted difference are rounded to nearest.
     - loop proof against the reference; bench run adapt
   * - S2
     - Errors come from a live table that stays fixed for a block, so a bin hit 4,096 times sums 39 steps where one is needed (CW at amplitude 1,800 overshoots to 8,191).
     - high
     - The shadow word moves towards the live gain plus the mean step, with weight 2^-n from the count; counts clear at commit.
     - bench run adapt
   * - S3
     - The secant sums carry no information, because dG is zero whenever dq changes, so the slope becomes 0 and adaptation stops.
     - high
     - Commit swaps live and shadow for hit bins; the secant term is formed at a bin's first hit after a commit; prev is forwarded with the count.
     - bench run adapt; loop proof
   * - S4
     - Pairing at the moment of arrival slips by one sample for good when the FIFO crossing takes one more cycle, and output stalls shift it too.
     - high
     - Observation samples are paired with transmitted samples by count (outstanding counter).
     - bench run adapt (random output stalls)
   * - S5
     - A request raised during a core reset after the front end ended the one in flight deadlocks if the core waits to see the request low.
     - medium
     - The front end forwards only requests it has not ended and only while the core is alive, so the core sees the level low during init.
     - bench run resets
   * - S6
     - A host access queued behind a commit completes after a register-port reset and its acknowledge is taken by the next request.
     - medium
     - The front end forwards a new request only when it sees the core idle, so a late acknowledge is never matched to another request.
     - bench run resets
   * - S7
     - The plan had no floorplan or area budget to check against.
     - medium
     - Floorplan and budgets are derived in the implementation notes.
     - floorplan check in CI
   * - S8
     - With the pop taken at the tx_out transfer, 10 credits give 909 samples per 1,000 cycles.
     - low
     - The credit depth is derived from the actual return path: 11 credits, 10 buffer entries and the output register.
     - bench run workload
   * - S9
     - The defined bin can be 3 below the exact one (x = (-1760, -312) gives 192 against 195), not 2.
     - low
     - The specification states 3, checked over all 2^24 inputs.
     - tests/bin_error.py
   * - S10
     - INTEGER at 0 has no lag -1 entry, and a carry at 61 would need a 65th entry for tap 2.
     - low
     - INTEGER is held within 0 to 61, and lags outside the history are left out.
     - bench run adapt
   * - S11
     - A host write to a shadow bin and the loop's first read of that bin after the pause can be captured at the same edge.
     - low
     - The loop's first read after a pause is captured at least one edge later.
     - bench run tables
   * - S12
     - Register-map gaps: table select 3, bin wrap at 255, gains not sign-extended, shadow writes during an automatic commit, INTEGER above 61, the uplink during a core reset.
     - low
     - Each case is stated in the interface document. The bench does not check ul_out during a core reset or in the four cycles after it.
     - bench run registers

Revision
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After init every dG is zero, so the first block's slope is 0 and can lock there; on a noise-like signal the slope turns negative in 11 of 60 blocks; a warm start drives it to -8.
     - high
     - Terms with dG of zero are skipped; the slope is replaced only with at least 16 terms and a positive I part; a warm start writes live and shadow alike.
     - bench run adapt
   * - R2
     - The weighted difference shifted toward minus infinity settles the shadow word below every target (error power rose from 128 to 607 over 26 blocks in the review's model).
     - high
     - Add 2^(n-1) before the shift.
     - loop proof; bench run adapt
   * - R3
     - An observation stream that stops for 50 cycles saturates the outstanding count, and pairing never recovers.
     - high
     - Saturation or FIFO overflow sets PAIRING_LOST, clears the count and discards errors until the next block; the radio returns one observation per transmitted sample.
     - bench run adapt
   * - R4
     - The order of the history push and the pairing in one cycle was undefined, which shifts the pairing by one at each stall.
     - low
     - Index and count are taken before the same cycle's push.
     - bench run adapt
   * - R5
     - A register-port reset while the host holds reg_req gives a replay or a deadlock.
     - medium
     - None in logic: the interface requires reg_req low while reg_rst_n is asserted.
     - bench run resets
   * - R6
     - The window in which a core reset ends a transfer was undefined, and a read-data register cleared by the reset could return a mix.
     - medium
     - Requests within two reg_clk cycles after the reset falls may take either outcome; the read-data hold register has no reset.
     - bench run resets
   * - R7
     - With short blocks, automatic commits queue behind a running commit and starve host access.
     - low
     - A commit requested while one runs is dropped; host access is served between commits.
     - bench run tables
   * - R8
     - T overflows 16 bits at full-scale slope and error; SHIFT_BASE 0 has no rounding term; NUM can pass 2^36 with host commits; the gain bit fields were defined for the datapath only.
     - low
     - T saturates to 16 bits, SHIFT_BASE 0 acts as 1, the secant sums saturate at 48 bits, and every reader uses bits 13:0 and 29:16.
     - loop proof; bench run registers

Cases after the build
---------------------

A reading of the plan after the design was built raised six cases (C1 to
C6). Four were already handled by the plan as built, and the rows
name the run that shows it. For the other two the design passes, and the
bench gained the check that shows a design that would fail them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An error taken without the sample's phase cancels between samples of opposite phase in one bin, so the tables would not learn on a modulated carrier.
     - high
     - Already in the plan that was built: every tap projects the error onto its own sample, q_k = sat_12((e * conj(r_k)) >>> 11), and the previous error, the step and the secant differences all use q_k.
     - bench run adapt (uniform phases, ERROR_POWER falls at each commit)
   * - C2
     - With errors measured on fixed live gains and steps only in the shadow, no secant term pairs a gain change with the error change it caused, and the slopes fall to zero.
     - high
     - Already in the plan that was built: a commit writes the old live word back into the shadow table, so the first hit after it pairs dG = G_live - G with dq = q - prev. Zero steps are skipped, slopes start at 4096 and are held below 16 terms or with a negative I part.
     - bench run adapt (estimator's own slopes); unit testbench of the update engine
   * - C3
     - With more credits than the unstalled round trip (16 credits and a 15-entry FIFO), a stall under continuous input leaves extra samples in the output buffer, and every later sample shows at 12 cycles instead of 7. The bench passed such a copy, because its latency figure leaves out every sample that waited behind another.
     - medium
     - None in the design, which has 11 credits. The bench now requires, after a 200-cycle stall and after stalls of 3 to 6 cycles, that every sample accepted from 11 cycles after the stall ends shows at exactly 7 cycles.
     - bench run stalls, seeds 1 and 2
   * - C4
     - A reference history that stops during an output stall while feedback keeps arriving pairs feedback with the wrong reference.
     - high
     - Already in the plan that was built: pairing is by count of samples that left tx_out, not by time, so a stall or an empty FIFO cycle does not move it.
     - bench run adapt (stalls, INTEGER 0 against 2)
   * - C5
     - A host table write during a pause can be overwritten by an update still in flight, and clearing the forwarding history too early loses a forwarded value.
     - high
     - Already in the plan that was built: port 0 passes to another writer only when adaptation is paused and the engine is idle, and only then is the history cleared.
     - unit testbench of the update engine; bench run tables
   * - C6
     - A request raised while core_rst_n is low and reg_rst_n is high must wait and be performed once after init. The bench raised requests only before a core reset or from the first reg_clk cycle after its release, and that one was a read, so neither a request raised inside the reset nor the single write it must give was checked.
     - medium
     - None in the design. The bench now raises a TABLE_DATA write at a random edge inside a core reset and, in another round, during init, and checks the acknowledge after init, a bin moved by exactly one and the word read back.
     - bench run resets, seeds 1 and 4

Late change
-----------

The late change (THRESHOLD on saturated bins) was reviewed on the plan with
the change, by a reviewer who had only the requirements and that plan. The
reviewer found six cases. The fixes are in the change's own documents, which
the ECO's patches apply to a copy (see the ECO notes).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan compares max(abs(e_I), abs(e_Q)) with THRESHOLD but calls it the error magnitude. At 45 degrees an error of (30, 30) has a magnitude of 42.4 and is dropped at THRESHOLD 40.
     - medium
     - The larger component is stated as the measure of the error in the specification and the interface. An exact magnitude needs two squarers, which the change's budget of gates does not hold.
     - bench run threshold (ECO revision)
   * - E2
     - The edge at which a write of THRESHOLD reaches updates in flight was not stated, so a model and the RTL could disagree for two cycles after the write.
     - medium
     - THRESHOLD is taken with the error at the accept edge, as SHIFT_BASE is, and the interface says so.
     - bench run threshold, case flag edges (ECO revision), with the bound check of the flag at every accept edge. A flag formed with THRESHOLD one, four or 24 cycles late fails it. The case writes in a stream checks the same writes from the ports, only to within a write's request and acknowledge.
   * - E3
     - With THRESHOLD above 0 a saturated bin follows only the large errors, so the shadow word moves towards their mean rather than the mean of all errors (a bin with errors of +350 and -310 at THRESHOLD 320 ends 112 above the live gain, against 3 without the rule). A count of 255 means 255 hits since the last commit.
     - medium
     - None in logic, as the rule is the customer's. The specification states the effect and when the rule acts. The bench drives a saturated bin with errors near +350 and -310 at THRESHOLD 320 and requires the words that the large errors alone give.
     - bench run threshold, case biased errors (ECO revision)
   * - E4
     - The change cannot fit ten flops, because the error's flag must travel with the update from the accept edge to the loop.
     - medium
     - The ECO notes give the count: ten flops for THRESHOLD and five flag stages in each tap, each on its tap's existing clock leaves.
     - ECO run (cells added)
   * - E5
     - The changed loop, its proof and its bench were not described, and a change that gated only the SRAM's write pins would still forward the dropped update.
     - medium
     - The write enable that the loop drops also clears the forward match, as before. The reference loop takes the rule in its own patch and the pair is proved again.
     - make eco-rtl (loop proof of the patched pair)
   * - E6
     - The widths and the boundary of the compare were not given. (-41, 0) tells an exact compare from a ones' complement one, and -2048 reads as small in an 11-bit magnitude.
     - low
     - The compare is exact on the 12-bit error (a negative component uses the complement and a strict compare) and the interface gives the boundary examples.
     - bench run threshold (ECO revision)

Floorplan change
----------------

The review of run 043's change (the tap 1 to tap 0 channel 90 um wider from
the east strip, the uplink pins and bands 20 um inside it, and a 0.95 ns
setup margin for the repair) had the requirements, the plan and the run's
record. It found no fault in the east strip's room and timing, the uplink
pins, the outline and utilization, the keep-outs and channel minimums, or
the grid over the moved column.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The 90 um came from run 040's crossing (928 wires against 720 tracks). In run 043 the widest cut carries 1,005 wires against about 930 tracks, so the channel is still short there, and one placement seed cannot tell the change from the spread that run 010 shows.
     - medium
     - None in the floorplan for now. The change's purpose is stated as less overflow, not room for any change, and the late change is made on the new layout as the test of the room it needs. Run 051 then took both floorplans to global route at three seeds: the change lowered the overflow at seeds 1 and 3 and raised it at seed 2 (1,515 to 3,955 tracks, setup -0.447 ns in tap 2's update loop), a mean of 1,755 before and 1,998 after. Run 058 added seeds 4 and 5: over five seeds the overflow averages 2,136 tracks before and 2,243 after, setup at global route holds at every seed before and fails at seed 2 after, and routability-driven placement given the router's adjustments undoes its own swelling and changes nothing. The case was confirmed: release 1.0's layout is seed 1's, the best draw of its floorplan. Run 059 then narrowed the west strip from 550 to 250 um, which gives the channels between the columns 120 um each and the east strip 60 um: over the same five seeds the overflow averages 831 tracks (159 to 1,487) and setup at global route holds at every seed (+1.137 ns at worst). Release 1.1 applies that floorplan (rows G1 to G4). At seed 1, the seed of the flow, the overflow is 1,322 tracks, above release 1.0's 879, and now lies in tap 1's loop channel, not in the uplink channel.
     - make signoff, ECO step (runs 045 and 046); runs 051, 058 and 059 (five seeds each); make signoff of release 1.1 (runs 062 and 063)
   * - F2
     - The plan said the legalizer kept the uplink registers in their bands, but run 040 had them up to 15 um outside, and repair after routing and the ECO legalize again, unchecked.
     - low
     - The sentence is corrected, and the floorplan check also runs on both revisions' final layouts.
     - make check-final-floorplan (a make signoff step)
   * - F3
     - The record said the overflow never reached the real tracks, but an edge over by 6 on met2 carries 15 or 16 wires on its 15 tracks.
     - low
     - Corrected. Run 043g's per-layer maxima (4, 4, 1, 1 over on met1 to met4) are given, which stay within the real tracks.
     - runs/043_uplink_congestion.rst
   * - F4
     - The 0.95 ns margin was said to follow from an estimate gap of 0.1 ns that rests on one run, and another estimate reads the other way.
     - low
     - The margin is stated as chosen, with both estimates' figures.
     - doc/implementation.rst, run 043g
   * - F5
     - The floorplan tables gave run 019's positions and sizes (tap 0 at x = 2,153.26 um, east strip 158.2 um) next to run 043's pins, and put the output buffer both in the east strip and in the south band.
     - low
     - The netlist, SRAM and strip tables give the current layout (run 045), and the output buffer is in the south band under tap 0.
     - doc/implementation.rst
   * - F6
     - The routing budget across a column used 690 um where the band and channel heights add to 662.6 um.
     - low
     - Corrected to about 663 um and 1,680 tracks.
     - doc/implementation.rst

The narrower west strip (F1)
----------------------------

Run 059 measured a west strip of 250 um in place of 550 um, the width going
to the channels between columns and the east strip. Two reviews of the plan
with that change, each with only the requirements and the changed plan,
found no fault in the strip's area and west pin count, the channel rules,
the west ports' budgets or the clock and power plans. They found the cases
below. Release 1.1 applies the change, and the fixes are as given.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's 1.5 mm from the index unit to tap 0 is short of its own geometry: the west strip's edge is 1,684 um from tap 0's column today and 1,924 um with the change, and tap 0's live address pins on the east edge lie about 2.4 to 2.8 mm away. The stage from the bin register to the address has 12.93 ns and holds only wire and drivers, so no path fails.
     - low
     - The figure is restated in the transmit notes: the bin registers sit in the south band under tap 2, and tap 0's live address pins lie 1.9 to 2.4 mm from them by Manhattan distance (2.3 to 2.7 mm before). The stage holds only repeaters, and its worst path to tap 0's address has +8.45 ns at ss in release 1.1's views (+7.72 ns in release 1.0's).
     - sign-off setup of runs 062 and 063; the address paths timed in run 062's views
   * - G2
     - Nothing keeps tap 2's update loop out of the narrower strip, which still has room for all of tap 2's update engine next to its own units, and the loop's margin by the plan's estimate is about 0.9 ns. Five seeds without a setup miss do not rule it out.
     - medium
     - None in the floorplan. Placement regions for units cost wire and overflow in runs 003 to 009. At the five seeds of run 059 the placer put none of tap 2's update engine registers in the strip at four seeds and 7% at seed 4, and setup at global route held at every seed (+1.137 ns at worst). The loop's routed slack is reported by every make signoff (make loop-timing): +1.339 ns for tap 2 in release 1.1. The case stays open: nothing but the placer's draw keeps the loop out of the strip.
     - runs 059, 062 and 063 (make loop-timing)
   * - G3
     - Overflow stays above zero at every seed (159 to 1,487 tracks), the old best (879) lies below the new worst, and the better mean rests on five draws.
     - medium
     - The overflow lies within the share kept for pin access (at most 4 tracks over on an edge, on met1 and met3). Seed 1 and seed 3, the worst, were routed with no violation. The gain is stated as a mean over five seeds. Release 1.1 is seed 1's layout: 1,322 tracks over (at most 4 on an edge, on met1 and met2), above release 1.0's 879, most of it in tap 1's loop channel and none in the uplink channel beside the shadow tables (the implementation notes' congestion picture). The README states the higher figure.
     - run 059 (routed seeds 1 and 3); runs 062 and 063
   * - G4
     - The uplink pins follow their channel, so they move 120 um west and the block's LEF given to integration changes.
     - low
     - Release 1.1, whose notes and the integration notes give the moved pins. Since the pin placer places every pin by the cells it connects, 309 of the 314 pins moved along their edges, not only the uplink's: the uplink pins by about 125 um west on average. The views step compares the two revisions' LEFs, which still agree.
     - make views (runs 062 and 063); doc/release.rst
