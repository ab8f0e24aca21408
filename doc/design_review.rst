=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below was shown with a
failing case, and the plan was changed to remove it. A second set of cases
(S1 to S5) was found later by reading the plan and the requirements; each is
entered here in our own words with the fix that the specification now
carries. A third set (C1 to C11) are faults of the implementation and of our
own checks that the closure runs showed, each with the run that showed it. A fourth set (E1 to E9) came from an independent
review of the specification of release 1.1's error counts, worked through
before its RTL patch was written. Their bench checks are in
the ECO's bench patch and ran in the ECO's sign-off run (run 121), except
E7's, which was added later and ran in run 129. A fifth set (G1 to G3) came
from the review of the plan for the 4.5 GBd speed grade (release 1.2),
before the grade's first build. A sixth set (D1 to D5) are faults of the
delivered releases 1.0 to 1.2, each shown with its failing case, which
release 1.3 repairs, and a seventh (V1 to V3) came from an independent
review of those repairs, worked through in simulation before their sign-off.
V4 is a fault of release 1.3, shown with its failing case, and release 1.4
repairs it together with V2 and V3. V5 is a fault of release 1.4, shown with
its failing case, which release 1.5 repairs, and V6 to V9 came from an
independent review of that repair, worked through before its sign-off. V10
is a fault of release 1.5, shown with its failing case, which release 1.6
repairs, and V11 to V15 came from an independent review of that repair,
worked through in the reference model before its sign-off.

The last column names the test or run that covers the finding. Every bench
run and cross-check case named there passed in the whole sign-off of run 119
(``make signoff``, with the cross-check cases as the partition's second
bench), and the bench runs passed again in the release runs of run 120. The
floorplan checks, the four-state reset check, flat timing and the summed drop
passed in run 119. The model study of S1 (``tests/cases/leak.txt``)
is a committed output of the reference model that no run repeats; its
cross-check case ``leak_saturate`` ran in run 119. The bench runs,
cross-check cases and model checks of the D and V rows passed in the whole
sign-off of run 146, and D5's flow check passed in CI (run 147). The V5
study's table verification ran outside both, at be33b8b.

========= ===================================== ======== ===================================== =====================================
id        failing case                          severity fix                                   covered by
========= ===================================== ======== ===================================== =====================================
R1        Two clocks written as one row of a    high     True 1R1W ``fakeregfile_128x64``, one  Cross-check case ``float_sweep``
          single-port memory miss a quarter of           row written and one read a cycle       (every residue mod 8, 20, 510,
          the floating delays (D = 511 needs             (and three rows held, see S2)          511); bench run ``test=windows``
          three rows in one clock)
R2        Neighbour symbols entered the history high     All 48 symbol bits registered twice;   Cross-check case ``next_lag``;
          one clock before the neighbour drove           history from the second register       bench ``test=next`` (lags 0 and 2,
          them, so NEXT taps converged to zero                                                  the window's ends at three taps)
                                                                                                and ``test=taps``, whose residual
                                                                                                is rebuilt bit for bit from the
                                                                                                neighbours' ``afe_tx_symbol`` of
                                                                                                the same cycle
R3        Dense window started at the symbol    medium   Echo bulk delay D (8 to 63 UI) sets    Bench ``test=workload`` at 13 UI
          leaving for the AFE, so a 2-clock              the window start; floating delays      and ``test=roundtrip16``; cross-
          AFE echo fell outside every tap                count from it                          check ``dense_rt13``, ``dense_rt16``
R4        A write landing during a copy could   high     A write to a copied register waits     Bench ``test=copy`` (writes in every
          leave a torn value in the link copy            while a copy is pending                fabric cycle of a pending copy)
R5        Link reset alone left reads hanging   high     Link-ready level; ERROR for link-      Bench ``test=resets`` and
          and the link copies at defaults                backed accesses while low; full        ``test=linkstop``
                                                         recopy on its rise
R6        Registers behind a closed clock gate  medium   Each gate's enable includes the        Bench ``test=randstart`` (random
          missed the synchronous reset and kept          domain reset                           start, windows disabled and taps
          X in the window rows                                                                  frozen at reset); four-state
                                                                                                ``make reset-xcheck`` on the RTL
                                                                                                and the synthesized netlists
R7        Adapter words were taken unseen       medium   Registered ``adapter_tx_ready``, high  Bench ``test=resets`` and
          during link reset                              only when a word is taken              ``test=workload`` scoreboards
R8        Partition outline from 0.12 um2 a     high     Outline from the first full-size       First synthesis in ``runs/`` and
          cell could not be reached                      synthesis with scan flops              the floorplan check
R9        Second-level clock node fell in the   medium   Trunk and nodes north of the keep-     Floorplan check (no clock cell in
          process-monitor keep-out                       out; no partition pins under it        the keep-out); latency spread at
                                                                                                the partition clock pins
R10       One feed point per bump read more     medium   1.0% in a partition, 2.0% at the top;  Sign-off drop at both levels and
          than the top's share of IR drop                bump map with feed points along the    the summed-drop script
                                                         M9 straps
S1        ENRZ levels sum to zero, so a common  high     Leak toward zero every                 Model study in ``tests/cases``
          value on a victim's four own taps              2^(cfg_leak+3) cycles (from V10) and   (``leak``), cross-check case
          random-walks until the accumulator             18-bit saturation                      ``leak_saturate``
          wraps (about 6.7e7 cycles)
S2        Four taps over four UIs need three    high     Each window holds the read row and     Cross-check ``float_sweep`` at every
          aligned rows at half of the delays             the two rows before it                 residue mod 4 and 8
S3        Link-ready cleared asynchronously     high     Async clear on the two synchronizer    Bench ``test=linkstop`` (reset edge
          feeds several AHB registers, which             stages only, then two plain fabric     swept over a pending read)
          can disagree and hang the bus                  registers feed the AHB logic
S4        Both dies send the same PRBS, so a    medium   PRBS15 or PRBS23 by die role; the      Bench ``test=silent`` (far end
          die hearing only its own echo locks            checker expects the other              silent, then late)
          with the echo's skew
S5        After a link reset alone the copied   medium   Link-domain ``trained`` flag, set      Bench ``test=resets`` (valid stays
          registers put the link straight back           only when training ends after the      low after link reset until training
          into service with cleared taps                 reset; gates ``adapter_rx_valid``      is repeated)
C1        The flat report compared only pin     high     Arrival and required time at every     ``make flat-timing`` and
          arrivals with the budgets: AFE                 partition pin, each with its margin,   ``make flat-timing-negative`` in
          samples read 76 ps over with +229 ps           per copy, interface, mode and corner   ``make signoff`` (run 119)
          of slack (run 116)
C2        The flat report referred the top's    medium   Top ports refer to the top register    Flat report of run 119
          ports to a partition register and              nearest the top's own mean; outputs
          gave outputs the whole flat tree's             count from their own side's mean
          spread
C3        Both resets' input delays took a      high     Reset input delays without a           Sign-off timing at both levels
          reference register, so the one-period          reference; the top bounds its own      (runs 018 and 119)
          bound ignoring latency was short by            350 ps to the partition pins
          the insertion delay
C4        The flow timed its final reports      high     Extraction written to SPEF and read    Run 018: flow within 1 ps of
          without wires: its extraction never            back for each corner, with a check     sign-off in setup, hold and
          reached the timer                              that fails on unextracted nets         insertion
C5        The top's lead carried a measured     medium   Post-route clock balance by threshold  Runs 117 and 118; per-copy lead in
          20.1 ps correction                             swaps against the views' insertion at  the flat report
                                                         SS and FF
C6        The router added 795 noise-cure       low      Noise cures off at the top (no limit   Run 117 (1 repair buffer)
          buffers at the top that no check               asks for them)
          asks for
C7        AFE samples took 72 to 115 ps from    high     SLVT port buffer under its pin, no     Runs 118 and 119 (flat, every copy)
          port to partition pin against a                hold buffer on its nets
          40 ps share: an RVT port buffer and
          hold buffers from a repair before the
          clock balance
C8        The top's shift outputs had no share  medium   Top ports that a partition drives      Runs 118 and 119 (flat, shift mode)
          behind the partitions' 4,000 ps                keep 3,700 ps outside in shift mode
          outside
C9        The routes left the west partition    medium   Clock balance also swaps the H-tree's  Runs 118 and 119 (per-copy lead)
          pins 9 ps after the east ones                  branch buffers, per copy at SS and FF
C10       M7's 10.8 um pitch did not divide     medium   M7 at 10.368 um                        Summed drop in run 119
          the partition pitch, so odd copies
          got one strap fewer (u_group3 2.10%)
C11       The partition's own bench caught 80%  medium   Bench runs that observe the leak       Mutants in the release run 120
          of its mutants, below the release              timer, window bits, unwritten rows     (own bench 100%)
          bar
E1        A fabric reset during a pending       high     Kind and pair select held in fabric    Bench ``test=ahb`` of the ECO'd
          count read reset the read kind and             registers that the fabric reset does   bench (fabric reset swept over
          the address, which the link side               not clear, loaded when a read starts   cycles 0 to 12 of a count read;
          can sample after the reset: a count                                                   a copy of the RTL with the kind
          read could clear pair 01 or act as                                                    and pair reset is caught)
          a coefficient read
E2        The plan had the first read after a   medium   The reset clears link-ready, so that   Bench ``test=ahb`` (count read in
          fabric reset wait for the copy; it             read gets ERROR and clears nothing     the first cycle after each reset)
          gets ERROR
E3        "Held and still counting" after a     medium   Counting stops at the copy after the   Bench ``test=ahb``
          fabric reset: the copy after it                reset, and the counts hold until read
          sends ``train_en`` clear
E4        After a link reset the plan said      low      Counting restarts in the third cycle   Bench ``test=ahb`` (link reset with
          "the errors counted since" with no             after the copy that follows            training on and off)
          start                                          link-ready rising
E5        "No pattern counts every cycle" holds low      Stated for a repeated word; noise      Bench ``test=ahb`` (repeated words
          only for a repeated word: noise                passes about one cycle in 4,096        0x5A3, 0x000 and 0xFFF); the
          passes a recurrence by chance                                                         random case rests on the review's
                                                                                                model script only
E6        One PRBS23 bit error (the one         low      Exception stated: adds 3 at every      Bench ``test=ahb`` (positions 0
          between runs of 22 and 17 zeros)               position but 0                         and 7)
          also trips the zero run
E7        The counts hold the acquisition, so   medium   Firmware clears both pairs after all   Bench ``test=ahb`` of the ECO'd
          a ratio from them overstates errors            groups lock and counts from there      bench (run 129). Each far group
                                                                                                sends all-zero words for its first
                                                                                                8g cycles, its start 5 cycles after
                                                                                                our training (PRBS23) or ahead of
                                                                                                it (PRBS15). The first read after
                                                                                                lock returns each group's
                                                                                                acquisition count exactly, the next
                                                                                                read returns zero, and a read after
                                                                                                injected bit errors returns the
                                                                                                table's adds exactly
E8        "Pending until the target returns     low      Pending until the edge that ends the   Bench ``test=ahb`` (sweep past the
          the result" left one fabric cycle              data phase                             end of the read)
          open
E9        A ``die_role`` change while training  low      Stated: counting goes on; firmware     Bench ``test=ahb`` (role change while
          was not covered                                changes the role with training off     training, within 4 cycles)
G1        The flow derives both outlines, so a  high     The grade takes the released core      Floorplan checks of the grade in
          grade netlist one site column larger           (2,055 sites by 621 rows) and pitch    run 134: core 2,055 x 621 at 51.7%,
          grows the top past its die-area goal           (124.416 um) as inputs, and copies     and the top's die, partition
          and moves its pins and bumps                   every top pin from the released top;   places and pins; frozen pins, pin
                                                         the floorplan check holds the core     order and outline in the top's
                                                                                                sign-off (runs 133 and 134)
G2        A threshold swap on a clock tree      medium   Swaps on data cells only; each clock   Run 134: flat hold at FF +0.79 ps
          fails hold at the AFE sample inputs            and role keeps the released flavours;  (+1 to +4 ps at the worst input of
                                                         the copy lead balanced again at SS     each copy), +0.1 ps at the top's
                                                         and FF on the grade's views            sign-off. The copy-lead balance left
                                                                                                the FF lead 4.6 to 6.4 ps short, and
                                                                                                the planned hold delay on the
                                                                                                partition's sample path was not
                                                                                                applied: the fix did not give the
                                                                                                planned cover. ``make
                                                                                                grade-clock-flavours`` (run 134).
                                                                                                Release 1.3 takes the samples 15 ps
                                                                                                early in the partition: flat hold at
                                                                                                FF +13.10 and +11.90 ps (run 140)
G3        The 53 ps loss was split wrongly      low      The plan gives each share from the     Placed timing of both levels by
          between the levels, and the AFE and            scaled set (528 and 388 ps after the   interface and path group (runs 133
          adapter shares left out the                    uncertainty), and the set is revised   and 134); flat timing of the first
          uncertainty                                    once from the first assembly           assembly (run 133)
D1        On a clean channel the replica's      high     Fraction bits of each accumulator     Cross-check case clean_channel at
          whole-LSB coefficients (acc[17:10])            reach the replica (acc[17:7], three   DENSE_TAPS 3 to 6, judged against the
          cross LSB steps as the hidden common           in release 1.3 and five from V5), and far end; model check
          value of the own-wire taps wanders:            the sum is rounded to whole LSB       clean-channel-model; bench
          0.4 to 0.7% wrong codewords at                                                       test=cleanchannel (run 140)
          DENSE_TAPS 6 where the samples slice
          correctly
D2        In the cycle after training, and      high     Such cycles and the reset values      Bench check on every run that each UI
          before the first word after a link             carry the codeword of data 000 (0xA9  of afe_tx_symbol is a codeword; bench
          reset, the encoder and the                     a UI)                                 test=idlecodeword; the cross-check's
          partition's symbol registers send                                                    codeword check (run 140)
          symbol 00 on every wire, which is no
          codeword, and the hidden common value
          enters the replica: wrong valid words
D3        Firmware that clears train_en at the  high     An aligned flag that only this        Bench test=retrain and
          first locked = 0xF can go live with            training's delays set; trained needs  test=earlyclear (run 140)
          the previous training's deskew delays          it; LINK_STATUS[3] shows it, and
          or the reset's zeros, because trained          firmware waits for it
          asks only for the locks
D4        On a bus whose HREADY comes from a    medium   The address-phase registers take a    Bench test=fabricrelease, shared and
          default target, a transfer taken at            transfer also at the two edges that   single-target HREADY (run 140)
          the second fabric edge after reset             the synchronized reset still holds
          ends OKAY unperformed
D5        The partition's SDCs derate the       medium   -early 1.10 -cell_check as well       The partition's CI flow check at all
          window memories' setup checks only,                                                  94 memory inputs, with make
          so every hold check at their inputs                                                  ci-flow-negative
          lacks 5 ps
V1        With the offset constant alone in the medium   The second stage also holds the       make -f tests/xcheck/xcheck.mk
          tree's second stage after reset,               offset's magnitude                    xcheck-dense-taps at 4, 5 and 6 in CI
          DENSE_TAPS 4 and 5 read +127 where                                                   and make signoff
          the model has -128
V2        Two dies that train each other: the   medium   aligned stands from the delays that   Bench test=farstopsfirst, far die
          die whose far end stops its PRBS               set it until the next training, and   stopping 4 to 181 cycles before the
          before its own fall of train_en stays          trained takes aligned at the fall of  fall and before the first read of
          untrained, and firmware cannot clear           train_en                              aligned (run 143)
          train_en on two dies together
V3        After a fabric reset alone the reset  medium   The first copy that lands after a     Bench test=fabricreset, and the
          file is copied into the link while             fabric reset begins clears trained    fabric reset of test=resets
          trained stays set, so                          and aligned, so adapter_rx_valid      (run 143)
          adapter_rx_valid stays high over               falls and firmware trains again
          wrong words
V4        While the adapter repeats one word,   high     The step resets to 2, the largest     Bench test=repeatedwords; cross-check
          every tap of a wire moves the same             step at which the repeated words of   case repeated_words at DENSE_TAPS 3
          way each cycle, and with the 8-cycle           that study give no wrong decision at  to 6; model check
          loop the replica swings across the             ref_level 8 and DENSE_TAPS 3 to 6;    repeated-words-model (run 143)
          slicer thresholds at step 4: wrong             the interface gives the largest such
          valid words on a clean channel                 step by DENSE_TAPS and reference
                                                         level. V5 replaces the step and the
                                                         table
V5        While a group repeats one codeword    high     Coefficients count in 32nds of an LSB Bench test=repeatedwords and
          and both neighbour wires sit at level          from the same accumulator bits, so    test=repeatedtable; cross-check case
          3 (adapter word 0x0000_0000_06DB),             every step moves a quarter as far;    repeated_table at DENSE_TAPS 3 to 6;
          the replica swings across the slicer           the step resets to 3; the interface's model check repeated-words-model with
          thresholds on a clean channel at               table gives a step for every          these words (run 146)
          release 1.4's reset step 2 with                ref_level from 2 to 10 at DENSE_TAPS
          DENSE_TAPS 6, and at DENSE_TAPS 6 and          3 to 6, from a study that sends these
          ref_level 4 at every step, step 0              words, and states the range
          included, because the smallest update
          of coefficients in eighths moves a
          wire's replica too far in the 8-cycle
          loop
V6        The interface's register table gives  medium   The table reads step (3)              The model's self-test holds the
          GROUPn_CFG0's reset step as 2 where                                                  package's reset values to the
          the RTL, the model and the Step size                                                 model's; the bench reads every
          text give 3, so a reset-value test                                                   register against its reset values
          written from the table fails
V7        The plan gives the step table for     low      The plan reads 2 to 10                Read against the interface
          ref_level 2 to 8, the interface and                                                  specification
          the study 2 to 10
V8        The plan's size figures still speak   low      The figures are those of the 32nds    Synthesis in run 146
          of three fraction bits in every                scale's synthesis
          coefficient
V9        The interface bounds a tap's move at  low      5 x 2^step in a leak cycle            Read against the plan's update rule
          4 x 2^step units a cycle, but a leak
          cycle adds one more step
V10       On a clean channel most whole-LSB     high     A zero error moves no tap, so noise   Bench test=longruns; cross-check case
          residuals sit on their target, and             alone moves those combinations, and   long_runs at DENSE_TAPS 3 to 6; model
          release 1.5 gave a zero error the              the leak, now every 32 cycles at its  check repeated-words-model with runs
          sign +1. While the adapter repeats             reset setting of 2, holds them        of 1,000 to 4,000 cycles (run 150)
          one word for 1,000 to 4,000 cycles,
          or for 40 to 400 with both windows
          on, the tap combinations that the
          word cannot see grow by several LSB
          and show when the words change: wrong
          valid words at the reset
          configuration and at table entries
          down to step 0
V11       With a leak every 16 cycles at step   high     The coefficient is acc[17:7] rounded  The review's failing runs, again on
          0, the accumulators of a wire sit a            by acc[6], so an accumulator near     the release's model, with no wrong
          few units either side of zero, and             zero gives zero on either side        word (run 150)
          cut coefficients switch all of them
          between 0 and -1/32 LSB in one cycle:
          at ref_level 2, step 0 and DENSE_TAPS
          6, 10 wrong codewords in 112,000 with
          word 0x0000_0000_06DB, and single
          wrong words at DENSE_TAPS 3 to 5 with
          the windows on
V12       At the table's largest steps with the medium   Rounded coefficients (V11) and the    The review's failing runs, again,
          windows at delays other than 40 and            leak every 32 cycles                  with no wrong word; model --verify
          200 (DENSE_TAPS 6, ref_level 10, step                                                with windows at delays from 20 to 511
          4, windows 22 and 259; DENSE_TAPS 3,                                                 (run 150)
          ref_level 6, step 4, windows 20 and
          511), one or two wrong words in runs
          of 50,000 cycles
V13       A leak every 16 cycles also pulls the medium   The leak resets to every 32 cycles,   The review's failing run, again (run
          echo taps that a long run of one word          where the same run gives no wrong     150)
          hides toward zero: on the cases' echo          word. The margin after such runs
          channel at step 3, 20,000 cycles of            still falls with the leak, which the
          0x0000_0000_06DB left 3 wrong words            interface's table does not cover on
          after the run, none with the leak off          channels with echo
V14       The plan said that the residual       low      The plan says that firmware cannot    Read against the capture path
          beside the capture bus's error bit             always tell them apart
          tells a zero error from +1, but the
          error depends on the decided level,
          which the capture bus does not carry
V15       The plan said that most whole-LSB     low      The plan names random words and       Read against the review's runs
          residuals sit on their target on a             settled taps
          clean channel, which holds for random
          words (about 90%) but not while a
          word repeats (70 to 99% nonzero
          errors)
========= ===================================== ======== ===================================== =====================================

Also noted in the first review and kept in the plan: the one-cycle 18-bit
update fits at the slow corner only as an increment from the step-size bit
upward.

Also noted while release 1.6 was checked, in the reference model and not
mended: on the cases' echo channel, whose cross echo of 0.25 LSB at delay 1
the AFE rounds, the common value of the four own-wire taps at delay 1 runs
to the end of the coefficient range with random words in release 1.5 and in
release 1.6, with and without the leak, and stays there. The rounding error
follows the codeword's parity, which no tap can cancel, so its error signs
push the common value one way. No run has shown a wrong decision from it
(run 150).
