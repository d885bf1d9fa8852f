==========================
Reset check of the netlist
==========================

The four-state reset check (``make xcheck``) ran Icarus on the synthesized netlist of commit ``9ef2f3b`` from an all-unknown
start:

.. code-block:: text

   hout_last and punt_last are X from reset onwards; the other four outputs are known

Both flags were loaded only with data, on a gated clock in the output stage and with ``send`` in the punt stage, and had
no reset. Commit ``4fb4757`` gives both a synchronous reset. The check was seen to fail on a copy of the netlist whose
``hout_valid`` flip-flop had its reset gate removed (``make xcheck-fault``), and ``hin_ready`` rose 259 cycles after
``rst_n`` rose, as the specification requires.
