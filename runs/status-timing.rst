Register reads against the copy: bench, coverage and mutants
============================================================

One ``signoff run signoff/greenockite.toml --only bench,coverage,mutants -j 8``
with its own output folder, on the testbench of commit 8608e6c (the files
of that commit, before it was made) and the RTL of commit 77a5668. It was
run to judge the new register-read timing test of the ``ahb`` run
(verification document, Register reads against the copy) against the
sign-off's draw of mutants. Verdict lines::

    PASS  bench        16 of 16 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 313 s
    SIGNOFF PARTIAL greenockite (not signed off): 3 passed; not run: ...

Mutant items::

    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

The former survivor is now caught::

    2,all,caught,test=ahb,"rtl/group_sequencer.sv:428: 'scan_state == SCAN_READ' stuck at 0 as the condition of 'if (scan_state == SCAN_READ) begin', in the logic of u_sequencer.port_state"

The three survivors left are the ones that the verification document argues
equivalent in full (``sequencer_derive`` ``state[2]``, ``sync_cell``
``u_report_sync.stage1``, ``group_sequencer`` ``stop`` in the load of
``tf_buffer``). Coverage: lines 98.73% (1,635 of 1,656), branches 97.84%
(726 of 742), as before.

The ``ahb`` run alone, built locally with the simulator and run at the
default clocks, printed::

    status timing, engine disabled: 24 of 24 reads as predicted
    status timing, through the copy: 120 reads, 66 prompt, 54 one clk edge late, copy from clk edge 26
    status timing: 29 reads met a read of the copy where one more clk edge would change the last cycle
    BENCH PASS

With the mutant written into a scratch copy of the RTL (the port's next
state taken to ``PORT_END`` on a ``STATUS`` or ``PERF`` request in the cycle
of a copy read, with the copy's read, the acknowledge and the read data as
in the design), the same run printed 63 errors, the first
``status timing: 0 starts of the copy explain the reads' wait states, one
expected``, and ended with ``BENCH FAIL``. The twelve runs of the bench took
5.0 s together on this machine.

``make bench-four-state`` (the project's four-state simulator, twelve runs)
ended every run with ``BENCH PASS`` on the same files, and its ``ahb`` run
printed the same three status-timing lines as above.
