=================================================
R22: slacks between the clocks, releases 2.0, 2.1
=================================================

The integration notes gave the slacks between ``core_clk`` and ``axi_clk``,
and the skew d allowed between the pins, for R11 and R14 only. R22 times them
for the layouts of R16 (release 2.0, DEF 81b9205a) and R18 (release 2.1, DEF
dbfd088f), both rebuilt byte for byte, in the work tree at commit 59c18b4:

- ``signoff run signoff/godollo_bhs_v2.toml --only parasitics`` and the same
  for ``signoff/godollo_bhs_v21.toml`` extracted each layout again (3 of 3
  items passed each);
- the hand-off's clock report (``flow/handoff_liberty.tcl``, one corner a
  session) timed each layout on those parasitics.

=========  =================  ============  ============  ============  ============  ======================
Release    Corner             core to axi   core to axi   axi to core   axi to core   Skew allowed, d
                              setup         hold          setup         hold
=========  =================  ============  ============  ============  ============  ======================
2.0 (R16)  slow_1p08V_125C    3.470 ns      0.409 ns      1.564 ns      0.734 ns      -0.734 to +0.409 ns
2.0 (R16)  fast_1p32V_m40C    4.956 ns      0.189 ns      4.404 ns      0.193 ns      -0.193 to +0.189 ns
2.1 (R18)  slow_1p08V_125C    3.470 ns      0.409 ns      1.564 ns      0.734 ns      -0.734 to +0.409 ns
2.1 (R18)  fast_1p32V_m40C    4.955 ns      0.189 ns      4.404 ns      0.193 ns      -0.193 to +0.189 ns
2.2 (R20)  slow_1p08V_125C    2.759 ns      0.493 ns      1.883 ns      0.581 ns      -0.581 to +0.493 ns
2.2 (R20)  fast_1p32V_m40C    4.742 ns      0.220 ns      4.500 ns      0.178 ns      -0.178 to +0.220 ns
=========  =================  ============  ============  ============  ============  ======================

Release 2.2's row comes from R20's own hand-off clock report. Releases 2.0 and
2.1 allow d between -0.193 and +0.189 ns, release 2.2 between -0.178 and
+0.220 ns, where release 1.3 allowed -0.199 to +0.214 ns (R14). The fast
corner's hold slacks set each window.
