Placement 1: test controls timed across the clocks
==================================================

The first placement of the full RTL (REISSUE_DEPTH 4, 43,689 cells from
synthesis) reported a setup WNS of -10.5 ns and a TNS of -19,020 ns at the
slow corner. The worst endpoints were not logic at all::

  Startpoint: test_mode (input port clocked by hclk)
  Endpoint: u_parity.u_acc1.clear_addr[5]$_DFFE_PN0P_
            (recovery check against rising-edge clock clk_core)
  [WARNING STA-1010] No common period was found between clocks clk_core and hclk.
  -12.583   slack (VIOLATED)

The scan constraints gave ``scan_en`` and ``test_mode`` an input delay on
both clocks with ``-add_delay``. The timer then launched each control on
hclk and captured it in clk_core (and the other way round), on edges of two
clocks with no common period. We first replaced the delays by a 20 ns
``set_max_delay``, which left 12,619 scan-enable pins unconstrained, and the
flow stopped on its own check::

  Warning: There are 12619 unconstrained endpoints.
    g_ch[0].u_seq.cmd_valid_q$_DFFE_PN0P_/SCE

The fix keeps an input delay on each clock and cuts only the pairing of a
launch on one clock with a capture on the other. Since sign-off holds both
controls by case analysis in every mode, these lines sit in a file that only
the flow reads (the test controls constraints), and ``test_mode`` gets two
cycles because it changes only with the clocks stopped.

The early sign-off run then failed its ``sdc`` check: the scan ports had no
budget in the configuration, and in shift mode no entry covered the
functional budgets that the SDC keeps. The configuration now lists both.

=============================  ==============  ==============
Figure                         Before          After
=============================  ==============  ==============
setup WNS, slow (flow SDC)     -10.485 ns      -5.913 ns
setup TNS, slow (flow SDC)     -19,020 ns      -5,255 ns
unconstrained endpoints        0 (wrongly)     0
early sign-off                 FAIL (sdc)      PARTIAL
=============================  ==============  ==============

The remaining -5.9 ns is logic in the page tracker, which the fifth
placement record follows up. Nothing after placement was run.
