top-1: recovery missed through a 55-stage reset chain
=====================================================

The first pass of the top stopped in the clock tree stage, for two reasons.

Unconstrained endpoints
-----------------------

The stage's check listed five input ports as unconstrained endpoints::

  paddr[0]  paddr[1]  pprot[0]  pprot[1]  pprot[2]

These inputs are read by nothing (the APB slave decodes word addresses and grants every
protection level). The ports lost their last load when repair removed the port buffers that drove
nothing. The check now passes an input that drives nothing and names it in the log, and still
fails on every other unconstrained endpoint.

Recovery at the slow corner
---------------------------

Before the check stopped the stage, the functional mode missed recovery by 1.83 ns at the slow
corner::

  Startpoint: u_core_reset.stage2$_DFF_PN0_
  Endpoint: u_bins.beat_count[0]$_DFFE_PP0P_ (recovery check against rising-edge clock clk)
       1 ... 2.71 ^ u_core_reset.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1 ... 2.88 ^ _06026_/X (sg13g2_mux2_1)
       1 ... 3.02 ^ load_slew8464/X (sg13g2_buf_1)
       ...  (55 buffers, each driving one to four loads)
                10.63 ^ u_bins.beat_count[0]$_DFFE_PP0P_/RESET_B
                -1.83   slack (VIOLATED)

The synchronized core reset crosses the whole 2 x 3 mm top. Repair for slew and length placed its
buffers one behind the other along the net, so that the last register saw 55 stages.

The fix is the one of ``part-1``: a tree for each reset net, built before repair and kept. After
it the functional mode met at the slow corner with 0.323 ns after the clock tree stage (``top-2``).
