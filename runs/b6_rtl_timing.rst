B6: decoder list bits, write-buffer free rows and macro reads (branch, not adopted)
====================================================================================

B6 is an RTL change on the branch ``b6`` (commit a2b0182), made in a scratch worktree
with 3 threads on CPUs 12 to 14, for the setup misses that remain behind B5 in sign-off
of T14 after its hold ECO (own timing session on its routed database, func mode, SS).
It has not been placed: T17, its first top run, failed legalization (below), so the RTL
on ``main`` stays B5's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason (T14 ECO)
   * - decoder, request buffer, top
     - the decoder registers one-hot lane lists (nine bits a lane) in its last stage
       in place of ``dec_hit`` and ``dec_chan``; the request buffer places lanes list by
       list, with thermometer counts, so no lane compares its list with another's
     - slot data-gate enables -282.6 ps, link gates -182.0 ps, ``row_next`` -146.3 ps,
       all from ``dec_hit`` through the list select and the lane ranks
   * - write buffer
     - each bank keeps two free rows; a row is picked a cycle ahead from the registered
       map with its digits decoded, so the map's next value needs only registered clears
     - 496 ``free_map`` inputs at -286.7 ps, on the loop through the 256-wide search
   * - write buffer, data mover
     - the write bank is a register; the mover gives each bank's read from registered
       state, and the send's choice only selects at the end
     - macro ``addr_in`` -230.2 ps and ``ce_in`` -203.9 ps, from ``spare_valid`` through
       the mover

No stage is added on the request path. The request buffer matches B5 for every input
with one-hot lists, which the decoder always gives. The write buffer differs from B5 in
which row a beat takes, holds up to three free rows a bank out of the map, and after
reset offers its first spare a cycle later.

Depth of the units alone
------------------------

Yosys with the flow's script at a 1,000 ps target on ASAP7 RVT at SS, OpenSTA with an
ideal clock, no wires and inputs at 0 ps (scratch scripts, not in the repository):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - B5
     - B6
   * - Slot data-gate enable, from the decoder
     - 737 ps
     - 448 ps
   * - Link gate enable
     - 815 ps
     - 690 ps
   * - ``row_next`` input
     - 804 ps
     - 678 ps
   * - ``free_map`` input, worst / its own loop
     - 916 / 829 ps
     - 720 / 203 ps
   * - Macro ``addr_in`` / ``ce_in``
     - 938 / 933 ps
     - 804 / 791 ps
   * - Decoder list registers' input
     - 750 ps (``dec_chan``)
     - 804 ps (``dec_list``)
   * - Request buffer cells; write buffer registers
     - 54,284; 3,603
     - 56,233; 3,712

Verification
------------

``signoff run signoff/anantapur_hdm.toml --only lock,design,bench,coverage,mutants -j 3``
in the worktree: bench 25 of 25 (4,000 a kilocycle, latency 9, sustained 1,031),
coverage 99.68% of lines and 99.07% of branches, mutants 27 of 30 and 17 of 20 in
control. A new survivor, ``second_valid[0]`` stuck at 0, loses free rows of bank 0; no
bench test uses more than 63 of the 512 lines, so the bench does not see it. A new own
check on the branch, ``make wbuf-lines``, binds a checker into the write buffer that
fails if a line is in two places, if the lines do not add up to 512, or if a macro's
read differs from the mover's send; it passes all twelve tests (3,772 lines written)
and fails on that mutant and on a wrong-row read. The rows check of record B5 passes
with the same counts as B5. A lockstep of the new request buffer against B5's, through
a wrapper outside the repository, passed seeds 1 to 4 for a million cycles each.

T17
---

T17 placed B6 with T16c's settings (record T16), 3 threads on CPUs 12 to 14, with the
partition views of P3. Its second global placement converged (bus register region at
0.099, wire length 1.51 million um before legalization, routability inflation +19.6%),
but legalization failed (DPL-0036): 52 input port buffers at the west edge near y =
226 um could not be placed on sites. The cause was not looked into.

Open
----

- ``make req-buffer-lockstep`` on the branch no longer builds, since its testbench
  drives ``dec_hit`` and ``dec_chan``.
- The four-state and scan shift checks and ``make ci`` were not run on the branch.
- A bench test that fills the write buffer is missing; it would show the survivor above
  and the cost of the free rows held out of the map.
