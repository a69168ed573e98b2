==================
Design review
==================

The plan was reviewed before design work, by working concrete cases through
it and recomputing its budgets. A second review followed the changes that
the first one caused. The SRAM access gates of release 2.0, an RTL change
for power, had a review of their own (rows R3). That review also simulated
the gated wrapper against the ungated one with random accesses, traced every
``ce`` to ``core_clk`` flops, and went through shift, resets and crossings,
without a fault. Every finding below was shown with a failing case, and
the plan was fixed. The bench runs are the runs of ``celery_hsum_tb``, named
by the plusarg that selects them.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A strip AR is shown in cycle 200 and ``arready`` is high in cycles
       200 and 201. With ``arready`` seen through a pin register, the AR
       register cannot reload at edge 201, so the same AR is accepted
       twice. Then 145 beats return for 144 tags and every later beat goes
       to the wrong bank. On W a beat repeats and ``wlast`` moves
     - serious
     - The ready inputs act in the same cycle, within a 290 ps budget.
       ``arready`` drives the AR registers' load select, ``arvalid`` and the
       read queue's pop flop, and ``awready`` and ``wready`` only their valid
       flops, since the AW and W registers load only while empty. Only
       outputs and data inputs are registered at the pin
     - Bench run ``ready``. The AR queue equivalence proof
       (``tests/test_ar_queue_equiv.py``, against the RTL before the late pop)
   * - DR-2
     - A 16-beat tile burst returns back to back into a staging register
       that takes two cycles a beat. An ``rready`` decided from the beat at
       the head reaches the pin a cycle late, and beat 2 is accepted with
       nowhere to go
     - serious
     - ``rready`` is set a beat ahead from the read tag FIFO and a credit
       count per destination that includes the beats in the capture and
       transport registers
     - Bench run ``rfull``
   * - DR-3
     - At LANES 6, K 64 and N 960, tile 1 starts 3,840 bytes in, and its
       first 16-beat read (3,840 to 4,351) crosses 4,096. Plane row segments
       start at 1,920-byte steps and cross too
     - serious
     - Tile reads and plane writes are split at 4 KB. Every base address and
       row stride is a multiple of 32 bytes
     - Bench run ``burst4k``, which covers the case at LANES 4
   * - DR-4
     - At LANES 8 and K 8 the lanes make one point a cycle. With ``wready``
       low for 40 cycles the packer overflows and parked results are
       overwritten. With low thresholds and ``cand_ready`` low, the
       candidate FIFO fills in 32 cycles
     - serious
     - The correlator freezes through its clock-gate enables while the
       packer could not take one more group of results. The slot
       counter waits while the candidate FIFO cannot take the records of
       the harmonic pipeline
     - Bench runs ``stall_w`` and ``stall_cand``
   * - DR-5
     - A ``ctl_rst_n`` pulse after a template header and 8 of its 16 words
       leaves the parser waiting for 8 more words, so every later packet is
       misframed, and the running job's records reach a host that has just
       reset. After ``core_rst_n`` falls, a synchronously reset
       ``cmd_ready`` stays high for up to three ``ctl_clk`` edges and words
       are lost
     - serious
     - A ``ctl_rst_n`` alone clears the parser, the job queue and waiting
       packets, and aborts the running job through the error drain without
       records. The ports close from ``ctl_clk`` flops before the logic
       behind them is reset (see R2-1)
     - Bench runs ``reset_core``, ``reset_ctl`` and ``reset_both``
   * - DR-6
     - In a harmonic job of three or more segments, an SLVERR arrives on a
       beat of segment s+1 while beats for segment s+2 wait for halves that
       segment s still uses. If evaluation stops, ``rready`` stays low for
       good and the error record never comes
     - serious
     - On the first error no new reads are issued, ``rready`` stays high,
       the job's remaining beats are discarded and its candidates
       suppressed, and every accepted AW gets its W beats. The error record
       follows once every read has returned and every B response is in
     - Bench run ``axi_err``, with its abort-window phase
   * - DR-7
     - With the 650 ps output delay counted from the ideal clock edge, an
       insertion delay of 250 ps at SS leaves the 432 output registers 7.5
       ps short after clock tree synthesis, far beyond any stage margin
     - serious
     - Port budgets count from the mean clock arrival at the port
       registers, which sit within 30 ps of their mean (a branch of their
       own was tried and clocked them 200 ps early, so they ride the
       balanced tree with trim buffers)
     - Post-CTS and sign-off timing of every AXI port. Run R05: the 618
       AXI port registers lie within 27.1 ps of their mean at SS, and
       sign-off's port-skew item passes at every corner for every port
       register, the reset synchronizers' first stages and the scan chain
       ends included (it failed in run R03 on the ``ctl_rst_n``
       synchronizer's first flop, 67 ps late). Run R08 missed the 30 ps:
       one AXI port register arrives 39.3 ps after the mean of all
       registers and 49.7 ps from the port registers' own mean at SS. Its
       setup and sign-off's port skew (43.0 ps against 50) passed. Run R12
       met it again: the AXI port registers lie within 22.7 ps of their
       own mean at SS on the ECO database (from -9.4 to 22.3 ps about the
       mean of all registers), and sign-off's port skew is 36.9 ps. No
       change aimed at it; it varies from run to run with the tree.
       Release 1.1 misses it again (40.4 ps in run R18, port skew 41.5 ps
       passes). Run R19 traced that to one more delay buffer that the tree
       builder put ahead of the ungated register tree from R14 on, which
       makes the 17 port registers on ungated leaves about 25 ps later
       than the gated AXI banks. On the new base (run R20) they spread
       36.3 ps on the base database, 24.8 ps after the tree with the
       SRAM gates' later hang point. A branch of their own for the 17
       ungated ones ended at 43.0 ps in a trial, and 40 registers behind
       the AR clock gate are late too. Run R22, a clean build of the new
       base, ends them within 18.8 ps of their mean on the final database
       (33.2 ps after the tree, before the ECO's trims), and sign-off's port
       skew is 26.0 ps. Run R23 put the four AXI gates on one clock net of
       their own, hung on a measured tap: 17.0 ps after the tree, but its
       sign-off failed on a cell and a net of one name and on hold at FF at
       196 R data registers. Release 2.1 (run R26) ends them within
       26.6 ps of their mean on the final database (27.9 ps after the
       tree), and sign-off's port skew is 33.7 ps. The 30 ps is met, by
       the tree builder and trims rather than by a designed structure,
       which stays open
   * - DR-8
     - With 96 reads outstanding and 170 cycles of latency, plus three or
       four cycles of our own registers, the refill reaches 96/174 = 0.55
       beats a cycle against the 0.5625 needed
     - serious
     - 128 reads outstanding, which cover 220 cycles of latency at the pins.
       The transport register is part of the design
     - Bench run ``workload`` (harmonic efficiency 97.2% at 200 cycles of
       latency, against the 95% goal)
   * - DR-9
     - Beats for one bank cannot always be five beats apart, because bank 8
       takes 32 of the 144 beats of a segment, one in 4.5 on average
     - minor
     - Banks 7 and 8 see routine ``rready`` stalls, handled by the credits
       of DR-2. R2-3 later made their second staging register necessary
     - Bench runs ``rfull`` and ``harm``
   * - DR-10
     - The rows of the cell table summed to 50,300 cells, not the total
       given, and LANES 4 to 8 spans 43,300 to 57,300
     - minor
     - The total and the outline range were corrected. LANES was then set
       from the trial synthesis, to 4 at 74,190 cells
     - Run R01
   * - DR-11
     - The IR drop was worked at the typical corner only. At 0.63 V, 3% is
       18.9 mV, against 21 mV at TT for about the same current
     - minor
     - The grid is sized for 18.9 mV
     - Sign-off IR check with the bump sites as the only feed points.
       The grid of run R03 dropped 66.8 mV (9.5%); the widened M8/M9 mesh
       of run R05 drops 13.8 mV on VDD and 14.5 mV on VSS (2.07%) at
       95.8 mW
   * - R2-1
     - With the AND gates after the output flops, a ``core_rst_n`` alone
       pulled ``cmd_ready`` and ``cand_valid`` low at any time in the
       ``ctl_clk`` cycle. A fall just before the edge at which the host
       takes a word leaves the host and the block disagreeing on whether
       the transfer happened
     - serious
     - Each domain sees the other domain's reset through two plain flops,
       on assertion and release, and the ports close from ``ctl_clk``
       flops. The core side of the streams is reset on a ``core_rst_n``
       only once the ports are seen closed
     - Bench runs ``reset_core``, ``reset_ctl`` and ``reset_both``, which
       check that the ports change only at ``ctl_clk`` edges. With the AND
       gates put back in a scratch copy of the RTL, ``reset_core`` failed
       (``cmd_ready`` fell 1.25 ns after a ``ctl_clk`` edge)
   * - R2-2
     - A freeze starts in the cycle after a spectrum word was read. The word
       leaves the SRAM while the window holds, so after the freeze the
       window shifts in the next word and one bin pair is lost
     - serious
     - The SRAM read stage is part of the freeze. A word already read when
       the freeze takes effect is kept and used first when it ends
     - Bench run ``stall_w``, with freezes in both tile pairs at K 8. At
       LANES 4 no word is in flight when a freeze starts (see `Verification
       notes`_)
   * - R2-3
     - Counting the whole credit loop from R acceptance to the next
       ``rready``, a bank with one staging register takes a beat every 9.3
       cycles. Bank 8 then needs 299 cycles for a 256-cycle segment, and
       bank 7 needs 261
     - serious
     - Banks 7 and 8 get two staging registers and two credits each, so
       their SRAM writes (5.3 cycles a beat) set their rate
     - Bench run ``workload`` (harmonic efficiency 97.2% with two staging
       registers on banks 7 and 8), and runs ``harm`` and ``rfull``
   * - R3-1
     - The SRAM access gates (a ``clock_gate`` in each SRAM wrapper, with
       ``ce`` as the enable) had one review, made apart from their design.
       Hung where the clock buffers of the SRAMs had been, the wrapper's
       ICGx1 drives the 25 fF macro clock pin alone: 356.7 ps of slew at SS
       against the Liberty limit of 320 ps, and the SRAM clock 145 ps later
       at SS (52 ps at FF), which takes the SRAM input hold at FF from
       +10.3 ps to about -56 ps on all 13 SRAMs
     - serious
     - The tree stage stands each gate beside the buffer that drives the
       parent of the nearest ungated leaf, on that buffer's input, with a
       BUFx12f beside the SRAM on its pin. An ICGx4 on the pin (71 ps at FF)
       and gates on nets two levels up (six long stubs on one net, a scan
       chain's last register 59 ps late at sign-off) were tried first
     - Run R20 and its trials, and run R21: the SRAM clock pins, hold at
       the SRAM inputs and port skew at sign-off
   * - R3-2
     - The RTL change alone stops the flow at the tree stage, because the
       SRAM clock pins are no longer on ``core_clk``. CI runs the flow only
       through global placement and would not see it
     - serious
     - The tree stage takes the access gates off ``core_clk`` instead of the
       SRAM pins, and stops when an SRAM's clock does not come from a gate
     - Run R20 through the tree stage and on to the final database
   * - R3-3
     - The saving rests on the abstract SRAM model, which charges 1.345 pJ
       on each clock edge whatever ``ce`` is. A compiled SRAM that gates its
       own clock with its chip enable would save only the pin charge and its
       clock input stage, about 0.2 to 1 mW for the 13
     - minor
     - None in the design. The specification and the power figures call the
       saving an estimate on the abstract model
     - Run R20's power breakdown, marked as an estimate
   * - R3-4
     - Until the tree is built, the flow times every gate enable against a
       clock 140 ps early. An access gate hangs beside its SRAM, not at the
       head of a gated branch, so that estimate is tens of ps too early for
       it and placement repairs the enable logic of the spectrum SRAMs for
       nothing
     - minor
     - The flow's SDC gives the access gates their own estimate, from the
       gate's lead over the registers that drive its enable after the tree
       (98 ps in run R20)
     - Run R20, enable slack at the access gates after the tree
   * - R4-1
     - The AR queue's late pop (one review, made apart from the change):
       once a pop empties the queue, an AR clock gate enabled from the
       stored count would load a stale entry into the AR registers, and a
       ``read_ready`` from the stored count would admit a third request
     - serious
     - The gate enable, ``read_ready`` and the AR registers' entry select
       all use the queue as it stands after the last cycle's pop
     - The AR queue equivalence proof (k-induction at depth 5): every output
       outside the AW and W channels equals the RTL before the change. With
       the gate enable or ``read_ready`` taken from the stored count, or the
       entry select from the stored pointer, the proof fails
   * - R4-2
     - The AW and W registers' empty-only load: a waiting transfer could be
       overwritten, or a payload could change while valid is high and ready
       low
     - serious
     - The gate enables and the valid flops load only while valid is low,
       and a ready clears valid
     - Bench run ``ready``. A scratch proof of the AXI rules on the AW and W
       channels held and failed with the old AW gate enable put back; it is
       not in the repository
   * - R4-3
     - With the AW and W registers loading only while empty, a bridge that
       waits one cycle on every W beat gets one beat every two cycles, where
       the old base took one every cycle, and m wait cycles give one
       transfer in m + 1 cycles
     - minor
     - None in the design, since the plane needs about one W beat in 16
       cycles. The integration notes give the rate
     - A simulation of both RTL versions against a bridge with 0 to 3 wait
       cycles (AW 399 and 299 transfers in 1,200 cycles at 2 wait cycles,
       old and new); not in the repository

Verification notes
==================

The testbench passes all 12 runs, and the workload run meets both rate
goals (see `Celery-HSUM block specification <plan.rst>`__, section
Throughput). The runs together reach at least 90% of the RTL's lines and
branches. They catch at
least 26 of the 30 mutants drawn over all modules and 14 of the 20 drawn in
control logic. Two surviving mutants cannot be caught by any bench run at
LANES 4, and they stand as known weaknesses of the bench.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Note
   * - Survivor: ``reset_ctrl`` ports-closed synchronizer output inverted
     - The core stream logic would be reset on a ``core_rst_n`` before the
       ports close. The effect cannot reach the ports, because the
       ``ctl_clk`` side sees the core reset through a two-flop synchronizer
       of the same depth as any pointer change that the early reset causes,
       so the ``ctl_clk`` side is in reset by the time such a change
       arrives
   * - Survivor: read enable of spectrum SRAM 3 stuck on
     - At LANES 4 every group starts on a boundary of four bins, so the
       spectrum SRAMs are read only in cycles 0, 2 and K-2 of a group and
       never in the cycle a freeze starts. No word is in flight at a
       freeze, so the held SRAM output is never needed. The case is
       reachable at LANES 6 or 8
   * - ``axi_err``, abort window
     - After the case ``axi_err`` the run takes the case ``abort`` and
       aborts a correlation job by a held B response given as SLVERR, by an
       R SLVERR on the read of tile 2 (made when tile 0 is released) and by
       ``ctl_rst_n`` alone, with ``awready`` high and with it held low over
       the burst before the target, each followed by a correlation job, a
       harmonic job, and a bad packet with a correlation job. Every point
       starts from both resets, and every AW must lie in the plane of the
       running job and carry that plane's beats. With every ready high the
       timing repeats from the job's first AR, so the abort is swept over
       the cycles before the target burst's AW in a reference run (the read
       latency for the R error), and with ``awready`` high the sweep must
       see the target burst both sent and dropped. All 18 sweeps fail with
       the plane packer of commit ``0d37b67`` (run R25's record)
   * - ``reset_both``, test-mode phase
     - The run also applies the resets with ``test_mode`` at 1, where they
       act straight from the pins with every synchronizer bypassed
   * - ECO 1, ARQOS check
     - The base's bench now checks ``m_axi_arqos`` on every AR handshake,
       and the sign-off configuration plants the fault ``arqos_zero``
       (ARQOS 0 on the reads of harmonic jobs), on which the bench must
       fail. In release 1.2, where the check ran on a patched copy, only
       seed 3 of the mutant draws (the default seed and seeds 2 and 3) put
       a mutant in the new logic (``m_axi_arqos[3]`` inverted), which
       ``axi_err`` catches, and two mutants made by hand in a scratch copy
       (lost reset, ARQOS changing under a stalled AR, not kept in the
       repository) were caught. The check's two known limits are given in
       `Celery-HSUM block specification <plan.rst>`__, section Verification
