Placement P8: where the FFT's second store sits
===============================================

R21 missed setup at ss on ``u_fft/u_engine_b`` to ``u_fft/u_store_b``
paths. P8 repeats R21's global placement of f003029 (5e1cb77's stage
inputs, 8 threads, from an empty folder) and traces it, then tries two
settings on the same scan database at 4 threads.

The repeat matched R21 to the digit (-0.701 ns, TNS -280.210 ns before
repair). Cell positions by unit (5 to 95 % of x, median):

=====================  =================  ========
unit                   x (um)             median y
=====================  =================  ========
``u_fft/u_engine_b``   665 to 1,040       811
``u_fft/u_store_b``    2,140 to 2,478     256
``u_fft/u_lane_b``     991 to 2,460       248
``u_lane_0``           959 to 2,099       650
=====================  =================  ========

Leaving out scan connections, ``u_store_b`` connects only to FFT units
(33 nets each to ``u_engine_b`` and ``u_lane_b``, 6 each to ``u_link``
and ``u_store_a``), and the untimed placement of the scan stage already
puts it at (2,375, 246). After the scan stage its chains also tie it to
``u_capture`` and ``u_lane_0`` flops (13 nets each), which follow from
the position rather than cause it. The cluster is pushed out of the
crowded middle, where ``u_lane_0`` stands, into the free south-east
corner. R19 and R20 show the same arrangement.

=========================================================  =========  ==========  ===========
setting                                                    WNS (ns)   TNS (ns)    u_store_b
=========================================================  =========  ==========  ===========
as R21 (density 0.55)                                      -0.701     -280.210    south-east
density 0.65                                               -0.864     -94.489     south-east
``-timing_driven_net_weight_max 5``, nets 20 %             -0.701     -280.210    south-east
=========================================================  =========  ==========  ===========

Neither setting moves the store; the net-weight options left the result
identical. Nothing was adopted. Detailed placement, routing and the
ECO were not run on either.
