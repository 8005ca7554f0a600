Memory BIST and parity on the final netlist
===========================================

The sign-off's gate-level check (``gatesim``) of the release build
release-build-1 (commit ``1a9314c``) ran all twelve bench runs on the synthesized netlist
and on the final routed netlist (``final.v``, flattened, with the kit's cell
models and no delays), each from three random start states and from all
ones. All 24 items passed, as they had in signoff-record-2 on the layout
before it, with the same lines. The lines below are from the final netlist's
``bist`` and ``parity`` runs from the first random start; the runs from the
other starts print the same lines.

The ``bist`` run fails unless ``BIST_CTRL`` reads ``DONE`` and ``PASS`` after
the run and ``BIST_FAIL`` reads 0, and it checks video frames before and
after the BIST against the bench's reference::

    [1.0 ns] test bist, seed 1, clk period 8.510 ns
    [44852.0 ns] frame bist-before-1 checked: 32 x 16
    [232650.6 ns] frame bist-before-2 checked: 32 x 16
    [690545.8 ns] memory BIST took about 451.8 us (53086 core cycles)
    [744237.8 ns] frame bist-after-1 checked: 32 x 16
    [913791.0 ns] frame bist-after-2 checked: 32 x 6, cut
    [1419557.4 ns] frame bist-after-3 checked: 40 x 16
    BENCH PASS

The ``parity`` run injects a parity fault into each line buffer in turn
(``PAR_INJECT``) and fails unless ``PAR_FLAGS`` names exactly that buffer,
``PAR_COUNT`` counts at least one row of words, ``STATUS.PAR`` is set and
``stat_irq`` rises; the last frame, without injection, must leave all of
them clear::

    [1.0 ns] test parity, seed 1, clk period 8.510 ns
    [50196.2 ns] frame parity-0 checked: 32 x 16
    [237994.9 ns] frame parity-1 checked: 32 x 16
    [425793.6 ns] frame parity-2 checked: 32 x 16
    [613592.3 ns] frame parity-3 checked: 32 x 16
    [801391.0 ns] frame parity-4 checked: 32 x 16
    [989189.6 ns] frame parity-5 checked: 32 x 16
    [1176988.3 ns] frame parity-6 checked: 32 x 16
    [1364787.0 ns] frame parity-7 checked: 32 x 16
    [1537063.4 ns] frame parity-none checked: 16 x 16
    BENCH PASS

The simulation has no delays, so it shows function only; timing is the
sign-off's static analysis.
