Verification
============

The top-level bench is written from the interface specification, not from the
RTL. It models the eight channel data-path ports (commands with ready gaps,
statuses with injected failures, read-back with flipped bits, parity streams
stored in the buffer under their handle), the host write source, the AXI4
buffer (first beat eight cycles after AR, beats back to back) and firmware on
an AHB-Lite master. At each completion it checks independently that the parity
stored under the stripe's parity handle equals the XOR of its members' buffer
pages, and it checks the release order and the member-table rows. Sign-off's
``bench`` check runs it in Verilator, and ``make ci`` runs it with coverage and
mutants.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - sustained traffic on all channels, fails in mid host page and mid read
       check, a bad free-list head (R7, R8), the three figures
   * - ``reset_core``, ``reset_ahb``
     - each reset alone in mid-traffic, and an access in the first cycle after
       each reset ends (R3)
   * - ``reset_random``
     - 100 ns resets at random points of traffic, core, AHB-Lite and both
   * - ``reset_sweep``
     - the register map, and 100 ns resets swept over every cycle of a
       register transfer between the clocks
   * - ``review_a``
     - R5, R9, R10 and second-review cases 3 and 4
   * - ``review_r1``
     - R1 by flush and by admission, with the failure swept across the
       admission
   * - ``review_b``
     - R2, second-review case 2, and the model-checking cases: read-back
       right after its status, a fail among seven pass statuses, a closed
       stripe whose members all move, handle reuse after ``RETRY_LIMIT``
   * - ``review_c``
     - R4, second-review case 5, and parity handles held back until three
       stripes wait
   * - ``sequence``
     - second-review case 1
   * - ``firmware``
     - every error code, levels, counters, ``irq``, thresholds, retry limit 0,
       parity channel and rotation, map writes against mark-bad writes, and a
       fail in the last relocation block with an empty free list
   * - ``limits``
     - a page on tag 22 failing ten times at a retry limit of 9, eight parked
       relocations behind a held command port, more than 30 passes queued

All twelve runs take about 20 s of simulation together. Each counterexample
of the Murphi models is one of these cases.

Results
-------

The figures of ``make ci`` on a clean checkout are in the README. All twelve
runs pass. Coverage passes its bar of 90% of lines and branches. The mutant
check passes: of the 30 mutants drawn over all modules, 26 are caught, and of
the 20 in control logic, 16.

Surviving mutants
-----------------

Each survivor was read, and these are judged to change nothing seen at the
ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - tracker ``gone_tag_q`` capture condition inverted
     - the removal report is taken a few cycles after its pass ends, before
       another pass can start, so the register holds the same tag either way
   * - ``g_ch[7].u_seq.iss_valid_q`` and ``u_rcheck.beat_valid`` not reset
     - their inputs are held low by the reset itself, and a reset of at least
       100 ns spans eleven ``clk_core`` edges, so they are low when it ends
   * - ``u_ingress.err_tag`` not reset
     - read only while ``err_valid`` is set, and every branch that sets
       ``err_valid`` writes it
   * - ``test_mode`` stuck at 0 in an SRAM wrapper's enable
     - shows only with ``test_mode`` high, where the block is not functional
   * - tracker ``~comp_release_request`` stuck at 1
     - differs only if the first member at the current slot changes while a
       release request waits, which cannot happen
   * - pass queue push enable of word 30 inverted
     - the ``limits`` run queues more than 30 passes, but the mutant still
       survives at depth 2; not explained yet
   * - tracker ``state == S_PARKED`` stuck at 0 in the parked search
     - the ``limits`` run parks relocations, but they are picked up by
       another path; a case that makes a parked relocation certain is still
       to be written

What is not driven or checked
-----------------------------

* DECERR on AXI4 (only SLVERR), SLVERR on a parity page's read check or on a
  removal pass, and framing faults on a parity page's read-back.
* A second status for a tag already in read check, ``hresetn`` during an
  ``ERROR`` read, a full release queue holding back a completion,
  ``PARITY_RESTART`` for a tag that is not lost, and counters wrapping.
* A mark-bad write and a firmware map write in exactly the same core cycle
  cannot be aimed from outside; the bench checks the two ordered cases strictly
  and accepts either word near the mark.
* The tracker bypasses events on one entry two and three cycles apart but not
  one cycle apart, which only a stray or repeated status could cause.
* A firmware map write does not drop a spare or current block; only mark-bad
  writes do, so firmware writes the map with the free lists empty.
* An AXI4 error on a reference word that arrives after an early ``rb_last``
  is dropped with the word.
* The flow's own constraints give ``test_mode`` two cycles
  (``set_multicycle_path``) on the reason that it changes only with the clocks
  stopped. No proof or bench assertion covers it yet. The sign-off modes hold
  ``test_mode`` by case analysis and do not read that file.
* Gate-level simulation, the scan shift simulation through every chain and the
  four-state simulation of control outputs after reset need the final netlist
  and are not run yet.

The Murphi models are described, with their sizes and what they leave out, in
the model-checking document.
