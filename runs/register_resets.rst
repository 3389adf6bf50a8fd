Register accesses under resets
==============================

Five faults of the top after release 1.1, mended at commits ba978df (bridge and register file), 939cebe
(scheduler) and 5c2a729 (flat timing check): design review rows F2 to F7. The partition is unchanged. Each fault
has a phase in the top's bench that fails on the RTL of release 1.1 and passes on the mended RTL.

Causes
------

*presetn during a core access* (F2, F3). The register file decoded the request fields of the bridge in every cycle
of an access, and ``presetn`` cleared them asynchronously. In ``WAIT_SLICE`` the slice index fell to 0 while slice
1, 2 or 3 answered, so the file never saw the answer, never returned to ``IDLE``, and every later core access hung
until ``rst_n``. The same clear, falling in the core cycle in which the access starts, can reach the core's flops
bit by bit and decode an address that no access named. Simulation clears every bit at once, so only the hang shows.

*rst_n during a core access* (F4). ``rst_n`` cleared the acknowledge and the response, while the bridge's
acknowledge synchroniser, reset by ``presetn`` alone, still carried a 1. The bridge completed the access during the
reset on that stale 1 and took the cleared response: a read returned 0, and a write completed before the reset
cleared the register again.

*CREDIT_LIMIT below the free credit* (F5). The register file loads ``credit_limit`` and the difference at the write.
The scheduler takes the difference into its step a cycle later and adds it to the credit the cycle after, so the
``eg_credit`` pulse of the cycle between was compared with the new limit against the credit without the difference,
ignored and counted in ``CREDIT_OVERFLOW``.

*credit_behind_reservation* (F6). The assertion took ``credit_ok`` three cycles after a candidate issued behind a
reservation as an invariant, which a legal write that lowers the limit breaks. The candidate is then dropped at
stage 2, as intended.

*flat timing* (F7). ``make flat-timing`` counted the summary's four rows and never compared a slack with 0.

Fixes
-----

The bridge keeps the access in its own registers and loads the request fields only at the edge that raises the
request, out of its reset. The register file copies the fields when the access starts, in a new ``DECODE`` state of
one ``clk`` cycle, and decodes only the copy. ``presetn`` lasts at least four ``pclk`` cycles (80 ns), longer than
the request takes to fall through the core's synchroniser (three ``clk`` cycles, 26 ns), so the fields are steady
whenever the core can start an access. The core reset now clears the bridge's acknowledge synchroniser at once,
together with ``presetn``, and the response registers are left out of the core reset, so an access in progress
keeps its request and completes after initialisation. The scheduler delays each carrier's limit as it delays the
write's difference and compares each pulse with the delayed limit. The assertion leaves out a candidate with a
lowering write in the six cycles before its check, which it keeps in a six-bit history register.
``flow/olot_tm/flat_check.py`` fails ``make flat-timing`` on a
negative setup or hold WNS in any mode and corner.

Bench
-----

The runs below were made in the simulator of ``tools/`` (``tools/simulate.sh``, zero delay) with the top's bench of
commit 08aab11, once with the top's RTL of release 1.1 (``rtl/top`` of commit d5c02aa) and once with the mended RTL
of that commit.
The bench reports an assertion of the RTL as an error of the simulator, which fails the run; the bench's own last
line cannot show it.

==========================  =====  ==================================================  ===================
run and phase               seeds  RTL of release 1.1                                  mended RTL
==========================  =====  ==================================================  ===================
``test=reset_apb``, cuts    1-3    fails, 2 errors each (first hang)                   passes, 140 cuts
``test=reset_core``, cuts   1-3    fails, stopped after 21 errors each                 passes, 124 cuts
``test=oversize``, limits   1-3    fails, 20 errors each                               passes
``test=one_carrier``, race  1-12   2 or 3 assertion failures at every seed             passes, no assertion
==========================  =====  ==================================================  ===================

First lines on the RTL of release 1.1 at seed 1::

  ERROR 73492.5 ns: APB access to 002c: no pready after 601 pclk cycles
  ERROR 73493.0 ns: no core access completes after presetn in pclk cycle 3 of a write of FLOW_LIMIT of slice 1 (1100)
  ERROR 369412.5 ns: APB access to core register 002c completed 1 cycles after the core reset
  ERROR 374053.0 ns: TURN_BUDGET[3] reads 00000080 after a write with rst_n in clk cycle 9, expected 00000059
  ERROR 377353.0 ns: CREDIT_FREE of carrier 0 after CREDIT_LIMIT 125 among credit pulses (0030) reads 0000007c, expected 0000007d
  ERROR 377513.0 ns: CREDIT_OVERFLOW after CREDIT_LIMIT 125 among credit pulses (0040) reads 00000001, expected 00000000
  ERROR: rtl/top/scheduler.sv:839: [ProcAssertFail] concurrent assertion failed

On the mended RTL all twelve runs pass at seed 1 in this simulator.

The sign-off command builds the bench with Verilator, and two of its readings differ from this simulator's. A
function call inside an assignment pattern to a fixed-size array came out as 0 there, so the ``rst_n`` sweep wrote
address 0 instead of ``FLOW_LIMIT`` of slice 3 and read back the ``ID`` (a dry run of the landing checks at commit
d5937fe failed ``test=reset_core`` with "FLOW_LIMIT of slice 3 reads 4f4c0001"), and the race phase of
``test=one_carrier`` sent to flow 0 twice instead of its three flows. Both now assign element by element. With the
three flows in place, Verilator fired ``credit_behind_reservation`` on the mended RTL at 758,827 ns of
``test=one_carrier``, although a write lowering the limit by 65 had come four cycles before the check, which the
assertion's ``$past(..., 4)`` term should have seen. A private build with a probe in the scheduler showed the write
and the candidate where expected. The assertion now keeps the six-cycle history of such writes in a register of its
own, with no load outside the assertion, and the sign-off bench then passes all twelve runs at seed 1
(``signoff run signoff/olot_tm.toml --only design,bench`` at commit 08aab11). Its build passes the four runs of
the table at the same seeds as above, with no assertion failure, and fails the same four with the top's RTL of
release 1.1 (reset_core, reset_apb, oversize and the assertion in one_carrier, at seed 1). At seed 1, 9 of the 124 ``rst_n`` cuts met a
``pready`` already high at the assertion and completed with the answer from before the reset, 49 completed before
the assertion and the rest after initialisation. The ``presetn`` sweep stops at the first hang, because every later
core access would hang as well, so on the old RTL it reports slice 1 alone.

Layout
------

Run top-regs-a laid out the top at commit 5c2a729 on the partition built in the same folder (``make layout``, 4
minutes, then ``make flat-timing``), and the sign-off command checked structure, crossings, electrical and slack on
it:

==============================  ====================  ====================
figure                          top-release-1.1       top-regs-a
==============================  ====================  ====================
setup, olot_tm, slow            +0.090 ns             +0.180 ns
hold, olot_tm, fast             +0.107 ns             +0.096 ns
flat setup, func, slow          +0.102 ns             +0.113 ns
flat hold, func, fast           +0.084 ns             +0.080 ns
synthesized cells, olot_tm      39,964                41,001 (synthesis log)
==============================  ====================  ====================

::

  FAIL  crossings    6 of 7 items passed, 43 s
          fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset_sync.stage2 (clk) to
          u_apb.u_acknowledge_sync.stage2 (pclk).
  PASS  electrical   19 of 19 items passed, 190 s
  PASS  slack        48 of 48 items passed, 190 s

The clear of the acknowledge synchroniser by the core reset is a reset crossing, now listed with its reason
(commit 16498e5), and the crossing check then passed 8 of 8 items on the same layout. The flat check passed
(``PASS flat timing``). The whole sign-off of the change is the run of release 1.2 (record "Release 1.2").

Not checked
-----------

* The bit-by-bit decode of F3 cannot show in simulation, and the crossing check sees the structure of the held
  fields, not their stability. The stability rests on the minimum length of ``presetn`` against the request's fall
  through the synchroniser, as derived above.
* The phase of F6 hits the window only because a packet reaches its grant about 40 cycles after its last beat. A
  longer path would leave the phase passing without reaching the case, and the bench cannot see that.
* The framer model of that phase holds the block to the highest limit written, not to the lower one once the
  carrier is idle.
