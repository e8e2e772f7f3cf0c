Run 11: rate switch at spread phase offsets, run 06's database
===============================================================

The rate-switch simulation now runs each switch direction at eight offsets
of ``clk_b`` against ``clk_a``, spread over one ``clk_b`` period, and at two
window cases per corner. This run is its first on run 06's routed database
(``build/flow/final.odb`` as recorded in run 06, SHA-256 beginning
``50d4beb8``), copied to ``build/rate_switch_dev/run06_final.odb`` so that
a new flow run could not replace it during the check. The scripts are those of the commit that adds this record.

.. code-block:: text

   time scripts/rate_switch/check.py build/rate_switch_dev/run06_final.odb \
       --out build/rate_switch_dev --extract-dir build/rate_switch_dev/extract/run06_final --sessions 1

With extraction, both corners' OpenROAD sessions one after the other, the
check took 163 s (peak 1.6 GB). Rerun on the kept extraction it takes 13 to
15 s. ``scripts/rate_switch/cases.sh`` with the same folders refused all
three bad inputs in 44 s, including the new one that moves the window cases
60 ps off their crossings.

Phase offsets
-------------

Four ``clk_b`` periods last exactly five ``clk_a`` periods, so an offset o
meets the same edge relations as o + 250 ps. The eight spread offsets step
that relation by 31.25 ps. Offset 0 puts the rising edges together at the
ports. The window cases are the offsets at which the old side's falling
enable reaches a synchroniser flop in the middle of its setup and hold
window, computed from the same SDF delays. The check prints them:

.. code-block:: text

   SS: window a at offset 248.5 ps (+ k x 250): enable_b_reg falls into u_clock_switch.enable_a_meta_reg, window 21.5 ps setup, -6.1 ps hold
   SS: window b at offset 244.0 ps (+ k x 250): enable_a_reg falls into u_clock_switch.enable_b_meta_reg, window 22.6 ps setup, -6.7 ps hold
   FF: window a at offset 118.5 ps (+ k x 250): enable_b_reg falls into u_clock_switch.enable_a_meta_reg, window 7.0 ps setup, -2.3 ps hold
   FF: window b at offset 121.3 ps (+ k x 250): enable_a_reg falls into u_clock_switch.enable_b_meta_reg, window 7.2 ps setup, -2.3 ps hold

Every window case hit its synchroniser in the direction that it targets, and
no spread offset between 156 and 468 ps hit one at SS.

Results
-------

Each row holds 10 requests in that direction, stepped through both clocks'
phases. High and low are the shortest phases at ``u_clock_switch.u_root/Y``
(limit 450 ps), cycles the longest time from the select's change to the new
clock at the sampled flops in ``clk_b`` periods (limit 8), and meta the
captures inside either synchroniser's window.

======  ============  =========  ========  =======  ======  ======  ====  ======
corner  direction     offset ps  note      high ps  low ps  cycles  meta  result
======  ============  =========  ========  =======  ======  ======  ====  ======
SS      clk_a->clk_b  0.0        spread    525.5    474.5   4.93    3     pass
SS      clk_b->clk_a  0.0        spread    525.5    474.5   4.84    4     pass
SS      clk_a->clk_b  156.2      spread    525.5    474.5   4.90    0     pass
SS      clk_b->clk_a  156.2      spread    525.5    474.5   4.42    0     pass
SS      clk_a->clk_b  244.0      window b  525.5    474.5   4.97    2     pass
SS      clk_b->clk_a  244.0      window b  525.5    474.5   4.89    3     pass
SS      clk_a->clk_b  248.5      window a  525.5    474.5   4.97    2     pass
SS      clk_b->clk_a  248.5      window a  525.5    474.5   4.89    3     pass
SS      clk_a->clk_b  312.5      spread    525.5    474.5   4.86    0     pass
SS      clk_b->clk_a  312.5      spread    525.5    474.5   4.46    0     pass
SS      clk_a->clk_b  468.8      spread    525.5    474.5   4.99    0     pass
SS      clk_b->clk_a  468.8      spread    525.5    474.5   4.46    0     pass
SS      clk_a->clk_b  625.0      spread    525.5    474.5   4.95    0     pass
SS      clk_b->clk_a  625.0      spread    525.5    474.5   4.72    1     pass
SS      clk_a->clk_b  781.2      spread    525.5    474.5   4.55    0     pass
SS      clk_b->clk_a  781.2      spread    525.5    474.5   4.76    0     pass
SS      clk_a->clk_b  937.5      spread    525.5    474.5   4.68    0     pass
SS      clk_b->clk_a  937.5      spread    525.5    474.5   4.76    1     pass
SS      clk_a->clk_b  1093.8     spread    525.5    474.5   4.80    0     pass
SS      clk_b->clk_a  1093.8     spread    525.5    474.5   4.80    0     pass
FF      clk_a->clk_b  0.0        spread    514.5    485.5   4.74    1     pass
FF      clk_b->clk_a  0.0        spread    514.5    485.5   4.35    0     pass
FF      clk_a->clk_b  118.5      window a  514.5    485.5   4.68    1     pass
FF      clk_b->clk_a  118.5      window a  514.5    485.5   4.39    2     pass
FF      clk_a->clk_b  121.3      window b  514.5    485.5   4.84    3     pass
FF      clk_b->clk_a  121.3      window b  514.5    485.5   4.35    0     pass
FF      clk_a->clk_b  156.2      spread    514.5    485.5   4.71    1     pass
FF      clk_b->clk_a  156.2      spread    514.5    485.5   4.39    0     pass
FF      clk_a->clk_b  312.5      spread    514.5    485.5   4.83    1     pass
FF      clk_b->clk_a  312.5      spread    514.5    485.5   4.39    0     pass
FF      clk_a->clk_b  468.8      spread    514.5    485.5   4.38    1     pass
FF      clk_b->clk_a  468.8      spread    514.5    485.5   4.43    0     pass
FF      clk_a->clk_b  625.0      spread    514.5    485.5   4.40    1     pass
FF      clk_b->clk_a  625.0      spread    514.5    485.5   4.69    1     pass
FF      clk_a->clk_b  781.2      spread    514.5    485.5   4.52    1     pass
FF      clk_b->clk_a  781.2      spread    514.5    485.5   4.27    0     pass
FF      clk_a->clk_b  937.5      spread    514.5    485.5   4.65    1     pass
FF      clk_b->clk_a  937.5      spread    514.5    485.5   4.31    0     pass
FF      clk_a->clk_b  1093.8     spread    514.5    485.5   4.77    1     pass
FF      clk_b->clk_a  1093.8     spread    514.5    485.5   4.31    0     pass
======  ============  =========  ========  =======  ======  ======  ====  ======

The verdict was RATE_SWITCH PASS. The shortest phase is the low phase of
``clk_a``, 474.5 ps at SS and 485.5 ps at FF, set by the OR3's slower fall
and the same at every offset. The new clock reached the flops within 4.99
``clk_b`` cycles. The check's previous offset set (0, 200, 450, 700 and
1000 ps) gave 5.01 on the same database, so the longest latency depends on
the request's phase more than on the offset, and both are under the
specification's bound of about 5.5 cycles. The simulated insertion delay
matched STA within 0.03 ps.

Waveform listing
----------------

The select is the rate register, the enables are the ``ENA`` pins of the
two PLL gates, and the clocks are taken at the ports. Times count from the
select's change.

SS, offset 0 ps, request 0, clk_a to clk_b, select changes at 70.446 ns:

.. code-block:: text

    time ps     clk_a     clk_b    select  enable_a  enable_b      root
        0.0         0         0         1         1         0         0
      144.8         1         1         1         1         0         1
      670.3         0         1         1         1         0         0
     1144.8         1         0         1         1         0         1
     1270.3         1         0         1         0         0         1
     1670.3         0         1         1         0         0         0
     3975.2         0         1         1         0         1         0
     5143.5         1         1         1         0         1         1
     5794.5         0         0         1         0         1         0
     6393.5         1         1         1         0         1         1

SS, offset 0 ps, request 1, clk_b to clk_a, select changes at 110.709 ns:

.. code-block:: text

    time ps     clk_a     clk_b    select  enable_a  enable_b      root
        0.0         1         1         0         0         1         1
      530.9         0         0         0         0         1         0
     1129.8         1         1         0         0         1         1
     1780.9         0         0         0         0         1         0
     2379.8         0         1         0         0         1         1
     2462.1         0         1         0         0         0         1
     3030.9         1         0         0         0         0         0
     3992.1         1         1         0         1         0         0
     4881.1         1         1         0         1         0         1
     5406.7         0         1         0         1         0         0
     5881.1         1         0         0         1         0         1

Not simulated
-------------

Only the cone is simulated: the switch, the rate register with its
``cfg_clk`` tree, and the core tree down to 9 of its 9,049 flop clock pins
(92 cells). The SRAM macros are not in it, so their typical-only views play
no part. The PLL clocks are ideal, with no jitter and no duty-cycle error.
The SDF is taken at its late values without OCV (the check's estimate with
5% OCV on the switch path is 464.1 ps at SS, not judged), and crosstalk is
left out. Metastability is only a late resolution. Offsets other than the 10
per corner in the table were not run, and the select's own crossing from
``cfg_clk`` is only stepped through by the requests. Scan entry and the
sequencer's hold and acknowledge are outside the cone.

On run 10's routed database
---------------------------

``make signoff`` ran the same check on run 10's routed database (``build/flow/final.odb``, commit 1de980c) in 68 s with both corners' sessions side by side, and it passed. The shortest phase at the switch output is 474.8 ps at SS and 486.1 ps at FF, and the new clock reaches the flops within 5.00 ``clk_b`` cycles. The table and listings below are the check's own ``record.rst``.

======  ============  =========  ========  =======  ======  ======  ====  ======
corner  direction     offset ps  note      high ps  low ps  cycles  meta  result
======  ============  =========  ========  =======  ======  ======  ====  ======
SS      clk_a->clk_b  0.0        spread    525.2    474.8   4.88    2     pass
SS      clk_b->clk_a  0.0        spread    525.2    474.8   4.79    0     pass
SS      clk_a->clk_b  4.9        window b  525.2    474.8   4.89    2     pass
SS      clk_b->clk_a  4.9        window b  525.2    474.8   4.79    0     pass
SS      clk_a->clk_b  156.2      spread    525.2    474.8   4.85    0     pass
SS      clk_b->clk_a  156.2      spread    525.2    474.8   4.79    0     pass
SS      clk_a->clk_b  177.4      window a  525.2    474.8   4.87    0     pass
SS      clk_b->clk_a  177.4      window a  525.2    474.8   4.83    3     pass
SS      clk_a->clk_b  312.5      spread    525.2    474.8   4.82    0     pass
SS      clk_b->clk_a  312.5      spread    525.2    474.8   4.83    1     pass
SS      clk_a->clk_b  468.8      spread    525.2    474.8   4.94    0     pass
SS      clk_b->clk_a  468.8      spread    525.2    474.8   4.67    0     pass
SS      clk_a->clk_b  625.0      spread    525.2    474.8   4.91    0     pass
SS      clk_b->clk_a  625.0      spread    525.2    474.8   4.67    0     pass
SS      clk_a->clk_b  781.2      spread    525.2    474.8   4.88    0     pass
SS      clk_b->clk_a  781.2      spread    525.2    474.8   4.71    0     pass
SS      clk_a->clk_b  937.5      spread    525.2    474.8   5.00    0     pass
SS      clk_b->clk_a  937.5      spread    525.2    474.8   4.71    0     pass
SS      clk_a->clk_b  1093.8     spread    525.2    474.8   4.76    0     pass
SS      clk_b->clk_a  1093.8     spread    525.2    474.8   4.75    0     pass
FF      clk_a->clk_b  0.0        spread    513.8    486.1   4.72    0     pass
FF      clk_b->clk_a  0.0        spread    513.8    486.1   4.33    0     pass
FF      clk_a->clk_b  79.6       window a  513.8    486.1   4.78    0     pass
FF      clk_b->clk_a  79.6       window a  513.8    486.1   4.37    2     pass
FF      clk_a->clk_b  137.3      window b  513.8    486.1   4.83    2     pass
FF      clk_b->clk_a  137.3      window b  513.8    486.1   4.37    0     pass
FF      clk_a->clk_b  156.2      spread    513.8    486.1   4.68    0     pass
FF      clk_b->clk_a  156.2      spread    513.8    486.1   4.37    1     pass
FF      clk_a->clk_b  312.5      spread    513.8    486.1   4.81    0     pass
FF      clk_b->clk_a  312.5      spread    513.8    486.1   4.37    0     pass
FF      clk_a->clk_b  468.8      spread    513.8    486.1   4.36    0     pass
FF      clk_b->clk_a  468.8      spread    513.8    486.1   4.41    0     pass
FF      clk_a->clk_b  625.0      spread    513.8    486.1   4.48    0     pass
FF      clk_b->clk_a  625.0      spread    513.8    486.1   4.66    0     pass
FF      clk_a->clk_b  781.2      spread    513.8    486.1   4.50    0     pass
FF      clk_b->clk_a  781.2      spread    513.8    486.1   4.24    0     pass
FF      clk_a->clk_b  937.5      spread    513.8    486.1   4.63    0     pass
FF      clk_b->clk_a  937.5      spread    513.8    486.1   4.28    0     pass
FF      clk_a->clk_b  1093.8     spread    513.8    486.1   4.75    0     pass
FF      clk_b->clk_a  1093.8     spread    513.8    486.1   4.33    0     pass
======  ============  =========  ========  =======  ======  ======  ====  ======

SS, offset 0 ps, request 0, clk_a to clk_b, select changes at 70.492 ns:

.. code-block:: text

    time ps     clk_a     clk_b    select  enable_a  enable_b      root
        0.0         0         0         1         1         0         0
       85.8         1         1         1         1         0         1
      611.0         0         1         1         1         0         0
     1085.8         1         0         1         1         0         1
     1611.0         0         1         1         1         0         0
     2085.8         1         0         1         1         0         1
     2200.1         1         0         1         0         0         1
     2611.0         0         1         1         0         0         0
     3938.9         0         1         1         0         1         0
     5085.6         1         1         1         0         1         1
     5736.5         0         0         1         0         1         0
     6335.6         1         1         1         0         1         1

SS, offset 0 ps, request 1, clk_b to clk_a, select changes at 110.763 ns:

.. code-block:: text

    time ps     clk_a     clk_b    select  enable_a  enable_b      root
        0.0         1         1         0         0         1         1
      466.0         0         0         0         0         1         0
     1065.1         1         1         0         0         1         1
     1716.0         0         0         0         0         1         0
     2315.1         0         1         0         0         1         1
     2427.5         0         1         0         0         0         1
     2966.0         1         0         0         0         0         0
     3920.0         1         1         0         1         0         0
     4815.3         1         1         0         1         0         1
     5340.5         0         1         0         1         0         0
     5815.3         1         0         0         1         0         1

Verdict: RATE_SWITCH PASS, run time 68 s.
