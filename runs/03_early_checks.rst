First early constraint checks
=============================

``signoff run --early`` on both placed DEFs passed lock, placement (taps) and most
of ``sdc``, and failed two checks at both levels:

- exceptions: the ``set_case_analysis`` lines on ``scan_en`` and ``test_mode``
  had no written reason;
- constrained, then sdc: the scan ports had no delay in functional mode, and once
  they had one, no ``[[timing.port]]`` entry gave their budget::

     fail input_delay/func: scan_in[0], scan_in[1]: no [[timing.port]] gives input_ns

The SDCs now give each chain's ports a functional budget on their own domain's
clock, and both sign-off configurations carry a ``[[timing.port]]`` entry for
them. The top is judged against the placed partition's views (``-D
views=build/ftl_channel/abstract``), which needed a typical view as well. After
that both levels pass: 5 of 5 checks, ``SIGNOFF PARTIAL`` (lock, placement, sdc,
constrained, exceptions). The early run notes that the transmit multicycle paths
need the project's own argument; it is in the constraints document.
