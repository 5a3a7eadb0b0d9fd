B8: replay timer at or past a lowered limit
===========================================

B8 is an RTL change in the top's link receiver, made on ``main`` under the RTL freeze
because of a design bug found by simulation: with the receiver in WAIT, a write of
REPLAY_TIMEOUT, or a configuration reset that sets it to 512, below the timer's running
count stopped the replay requests for 65,036 cycles. In that time the partner sent more
than 256 flits, the flit 768 after the expected one carried the expected sequence number
and committed in its place, and the requests of the flits between were never answered.

Cause and change
----------------

``flit_rx`` compared ``timer_next == timeout_limit`` for both the request pulse and the
timer's restart, so a limit that fell below the running count was met only when the
16-bit counter wrapped. Both now compare ``timer_next >= timeout_limit``. The limit is
clamped to 64 to 960 as before, so the timer never passes 960. A search of the RTL's
equality comparisons with a signal on both sides found no other count held against a
limit that can change while it runs: the others compare addresses, pointers, tags and
list numbers, and REPLAY_TIMEOUT is the only configuration field that sets a count.

Tests
-----

``test=crc_replay`` ends with the two cases (``lower_limit_in_wait`` in the testbench):
REPLAY_TIMEOUT is 900, a flit with a bad CRC is dropped, every replay of it is lost and
empty flits follow back to back. At 600 cycles into the wait REPLAY_TIMEOUT is written
with 100, and in the second case ``cfg_rst_n`` is held low for 8 cfg_clk cycles at 701
cycles. The test requires a request within 12 cycles of the change, then requests
exactly the new limit apart, no flit committed in the wait, and the flit committed at the
end. ``+test=replay_timeout`` runs the two cases alone.

.. list-table:: The new cases, seed 1 (seeds 2 and 3 alike)
   :header-rows: 1

   * - Case
     - RTL before B8
     - B8
   * - Write of 100 at cycle 600
     - ``no replay request within 12 cycles of writing 100 at cycle 600 of the wait``
     - requests at +0 +607 +707 +807 +907 +1007
   * - Configuration reset at cycle 701
     - ``no replay request within 12 cycles of a configuration reset at cycle 701``
     - requests at +0 +705 +1217 +1729 +2241
   * - Verdict
     - ``BENCH FAIL: 4 errors in crc_replay``
     - ``BENCH PASS``

The run before B8 used a copy of the RTL with the earlier ``flit_rx.sv``, outside the
repository.

``test=latency`` also builds the worst uncontended flit on purpose: four reads each to
channels 0, 1 and 2 in beats 0 to 2 and four reads to channel 5 in beat 3, sent in order
with no slot skipped. The figure is the port-visible measure, the last request credit plus
one cycle counted from E0, and the test fails if that flit's exceeds 9. The earlier
measure counted from the cycle before E0 and so read one more. For that flit the run
prints ``last request queued at E9`` and ``FIGURE flit_latency_cycles 9`` on seeds 1 to 3;
a copy of the test with the bound set to 8 failed on it.

The bench's twelve runs take 14.0 s of simulation (``crc_replay`` 2.6 s, 1.5 s before).
``held_writes`` and the other ten tests pass on seed 1.
