Run 12: shift-mode hold at the flash receive inputs
===================================================

Build: the main build of commit e9e8220 (run 09), unchanged. Sign-off:
``signoff run signoff/ftl_quad.toml --only slack -j 4`` on that build with the
constraints of commit e49742d.

Report lines before
-------------------

The top's whole run of run 09 failed slack on the shift-mode hold of the 68
flash receive inputs, worst -74.5 ps at SS. The shift budget of those inputs
was written with ``at_mean_arrival fl<n>_rclk``, which finds no ``rclk``
register at the top: every receive capture flop lies inside a partition, which
the top reads by its Liberty view. The budget therefore counted from the ideal
``rclk`` edge, with 0 ps outside the block, against the view's hold arc. Timed
flat over the hierarchy the same inputs held by 147.6 ps (SS) and 97.3 ps (FF).

Diagnosis and fix
-----------------

The PHY drives the receive pins the same way while the chains shift, so the
specification's receive window now holds in shift mode too: data is stable from
0.2 ns after the ``rclk`` edge at the pin to the next edge, 4.0 ns being the
scan shift budget. The shift SDC sets ``-min 200`` and ``-max 4000`` against
``fl<n>_rclk`` for ``fl<n>_rx_dq*`` and ``fl<n>_rx_dv``; the scan input of the
receive chain keeps the budget from the mean arrival.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before (run 09)
     - after (this run)
   * - ``hold/shift/SS``
     - -74.5 ps at the receive inputs
     - +17.1 ps (``dec_ready`` to ``u_cw_merge.out_word[46]``)
   * - ``hold/shift/FF``
     - not the worst item
     - +6.9 ps (a shift path between two boundary registers)
   * - slack check
     - fail
     - 42 of 42 items pass, 697 s

The pending row for this item was removed. Nothing else was run on this build.
