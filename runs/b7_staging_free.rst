B7: staging lines freed at the output slice
===========================================

B7 is an RTL change in the partition, made on ``main`` under the RTL freeze because the
testbench's ``held_writes`` test failed on the RTL of B6 (``make held-writes``, seeds 1
to 3). Stalled partitions held 272 lines read for the bus and not yet taken by their
controllers, against the 264 (8 x 33) that the specification's Credit return section
allows.

Cause and change
----------------

The staging queue moved its read pointer, and returned the line's credit from it, once a
write's second half was read from staging. That half then still waited in the issue and
encode registers ahead of the output slice, so each stalled partition could take one
more write than the specification allows. The queue now keeps a freed pointer of its own,
moved when a write's second half enters the output slice (``stage_free`` from the issue
unit), and its credit return reads that pointer across the crossing in place of the read
pointer. The read pointer still addresses the macros and tells whether a line is staged.
The cost is one 6-bit Gray counter in each partition.

Results
-------

All runs on ``main`` with B7, CPUs 0 to 7 and 12 to 14.

.. list-table::
   :header-rows: 1

   * - Check
     - B6
     - B7
   * - ``make held-writes``, lines held by stalled partitions
     - 272 on seeds 1 to 3 (fail)
     - 264 on seeds 1 to 3 (pass)
   * - Partition bench, coverage (``signoff run signoff/hdm_channel.toml --only
       lock,design,bench,coverage,mutants -j 4``)
     - pass
     - pass, 17 of 17 items; 98.4% of lines and 98.3% of branches
   * - Partition mutants
     - 27 of 30, 19 of 20 in control logic
     - 27 of 30, 18 of 20 in control logic
   * - Top bench and coverage (the same run on ``signoff/anantapur_hdm.toml``)
     - pass
     - pass, 25 of 25 items
   * - Top mutants
     - 27 of 30, 17 of 20 in control logic
     - 27 of 30, 17 of 20 in control logic, the same survivors
   * - ``make req-buffer-rows``
     - pass, 4,391 refills
     - pass, 4,397 refills

The new survivor in the control-logic draw was the match table's entry clock gate with
its insert term stuck at 1 (entry 5). By reading of the RTL it loads an entry only while
the table is full, where the entry at the tail is also the oldest, and no run of the bench
filled the table. ``test=partition_limits`` now ends with four rounds in which every
stalled partition takes four reads into its issue path and output slice, then 32 writes
that fill its table, a read that waits at the queue head and a 33rd write held for its
staging credit. The channels start four entries apart and each round moves the head by
one, so a full table's oldest write sits once in each of the 32 entries, and the phase
fails unless it saw every entry so. The test fails on that mutant made by hand at
entries 5, 0 and 17 and passes on the RTL. The run then takes 7.0 us of simulated time
instead of 4.5 us.

.. list-table:: Partition mutants with the extended test (``signoff run
   signoff/hdm_channel.toml --only design,bench,mutants -j 3``, CPUs 12 to 14)
   :header-rows: 1

   * - Draw
     - B7, bench before
     - B7, bench extended
   * - All modules
     - 27 of 30
     - 27 of 30
   * - Control logic
     - 18 of 20
     - 19 of 20

The three survivors of the whole draw and the one of the control draw are those
explained in record B3.

The partition and the top are built again from synthesis with B7 (runs P6 and T19).
