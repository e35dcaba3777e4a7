.. ==========================================================================
.. m1-02.rst -- placement at 1,536 emitters on the first outline
.. ==========================================================================

=====================================================
Run m1-02: 1,536 emitters on the first outline
=====================================================

``EMITTERS`` was set to 1,536 and the flow was run unchanged from synthesis
to detailed placement, in 8 minutes at 4 threads.

1. Results
==========

The synthesis and placement reports gave the figures below.

::

    logic cells, no buffers or ties             42969       795241
      of which flip-flops                        9174       449423
    all cells                                   93179      4963250

    slow   max   worst    0.070 ns  total      0.000 ns  failing endpoints      0
    fast   min   worst   -0.264 ns  total    -11.509 ns  failing endpoints    181

    PASS utilization    52892 cells, 1.026 mm2 over 2.435 mm2 free = 42.1%

The worst setup path is a 32-bit activity counter in the register file
(``g_activity[15].count[0]`` to ``count[31]``, 31 cells deep), which meets at
the slow corner with 0.070 ns to spare. The next paths are the driver-link
outputs against the forwarded clock.

2. Diagnosis
============

The outline was derived for the cell area at 2,048 emitters. At 1,536 the
placed cell area fell to 1.026 mm2, so the free area of 2.435 mm2 is filled to
42%, not to the 52% of the rule. The core width has to be derived again from
the new cell area (run m1-03).

Before and after the change of ``EMITTERS``:

============================  ============  ============
Figure                        m1-01         m1-02
============================  ============  ============
logic cells                   45,579        42,969
flip-flops                    10,190        9,174
setup WNS, slow (ns)          -0.240        0.070
setup TNS, slow (ns)          -0.240        0.000
============================  ============  ============
