Release 1.4 from a clean checkout (signoff-release5)
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit fd1940c with an empty build
folder, and took 6,404 s (107 minutes) to exit 0. It built all five levels to GDS, ran the four
sign-offs of the base, B, C and S side by side and S-A1's after the first of them ended (the base's),
every own check and hand-off view, the release comparison, then the eight equivalence proofs one after
another and the power split of each run.

::

  SIGNOFF PASS morlaix: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS morlaix_b: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS morlaix_c: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS morlaix_s: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS morlaix_sa1: 32 passed; not applicable: rebuilt, levels

The record check passed on each level (S-A1: 18 of 18 items against sa1-record1's figures). By the
design's bench alone, which is what counts at a release, every level caught 90% of the mutants and 95%
of the control mutants.

Final DEFs, SHA-256 prefixes: base 2172363466db48a1, B 57fa6ee3708e7fe0, C 1bae3ba104320b33, S
0d3532645d118d1b (all four release 1.3's), S-A1 f69d151812e08deb (as in sa1-record1). The make rule of
S-A1 went through three planning rounds, as before:

::

  eco-sa1: the router moved the wiring of net17938
  eco-sa1: the router moved the wiring of u_ring.u_settings.stage_zone_scale[12]
  eco-sa1: route check of the spliced layout: 0 violations

``make release-compare`` against release 1.3's digests, and its self-test:

::

  base: DEF same, GDS same on 52 layers
  b: DEF same, GDS same on 52 layers
  c: DEF same, GDS same on 52 layers
  s: DEF same, GDS same on 52 layers
  release-compare-selftest: moved_shape ends with 1 as expected: base: DEF same, GDS differs on 1 of 52 layers: 68/20 met1
  release-compare-selftest: s_against_base ends with 1 as expected: s: DEF differs, GDS differs on 52 of 52 layers

Own checks on S-A1 in the same run: ``clocks-sa1`` within limits at every corner and mode,
``leaves-sa1`` as in runs record eco-sa1, ``xcheck-sa1`` (80 passed on the RTL, 283 on the layout
netlist) and its self-test failing on the active bit, ``sa1-checks`` (0 cells changed, both flops on
existing leaves and chains, 16 chains shifted), ``mask-xor-sa1`` (6 layers differ, all allowed),
``sa1-targets``, ``spare-reach`` (all five pass), the views of S-A1, and ``sa1-equivalence``
(EQUIVALENT in both steps). S-A1's power split: 102.1 mW on the workload, 38.9 mW of it logic, and
110.8 mW estimated on the full raster, as S.

Nothing failed. Not run: the rebuild of releases 1.0 to 1.3 from their commits, which the digests stand
in for.
