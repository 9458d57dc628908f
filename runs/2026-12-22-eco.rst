ECO on the routed top
=====================

The routed trial top (on the partition's first views) missed setup by 0.76 ns
on extracted parasitics. The worst path ran through one ``sg13g2_a21oi_1`` in
``u_config`` that drives a 208 fF wire with a 2.7 ns slew, and ``scan_mode``
reached every partition through one unbuffered net with a slew of 4.8 ns::

    1    0.208    2.671    2.030   11.431 ^ u_config/_1506_/Y (sg13g2_a21oi_1)
                                   -0.764   slack (VIOLATED)
    scan_mode                               2.51    4.84   -2.33 (VIOLATED)

``flow/eco.tcl`` repairs the routed database: it extracts, removes the filler,
repairs design rules, setup and hold with the functional constraints, destroys
the wires of every net whose pins changed and routes those again. On the trial
top the resizer found only 3 setup and 2 hold endpoints, because it works on
placement estimates while the extracted figures were -0.65 and -0.77 ns. Its
detailed routing then stopped::

    [INFO FLW-0911] ECO nets to route again: 138.
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(204.96, 3277.89)
        end=(204, 3285.66), layer Metal2 on net resp_word_q\[12\]

The wires named run from partition and SRAM pins, and none of them was among
the nets destroyed. We did not find the cause in this session, so the ECO stays
out of the chain to the final database (``make eco-LEVEL`` runs it alone).

``scan_mode`` had no port buffer because the functional constraints hold it by
case analysis, and neither port buffering nor design repair touches such a
net. The top now gives it a port buffer and a buffer beside each load farther
than 300 um (``scan_mode_tree`` in ``flow/scan.tcl``, seven leaves).

Not done: the ECO on extracted parasitics, and a second look at the u_config
path on the final top.
