==========
RTL freeze
==========

The RTL is frozen at commit b72b14b (the clock gates for partial-load power),
the last commit that changed ``rtl/``. Every run since then, at both levels,
is of that RTL:

* the tile: built again from synthesis (run tile-route-2) and signed off,
  ``SIGNOFF PASS`` (run tile-signoff-4);
* the top: built again from synthesis (runs top-rebuild-1 and -2), with
  partial-load power at 28.43% and idle at 5.55% of peak,
  both within their targets (runs gl-eco-8 and gl-eco-9); its one sign-off
  miss is a slew, a matter of the layout's buffering: seven slews in
  top-signoff-6, six of them on the long nets from the tiles' tied
  ``hit_data[41]``, and one, a configuration-bus repeater's input, in
  top-signoff-7. No run, review case or test calls for an RTL change.

The review's findings R1 to R9 each have the test or run named in
``doc/design_review.rst``; bench coverage is in CI, and in run top-signoff-5
it was 99.1% of lines (778 of 785) and 99.1% of branches (319 of 322),
against 90%.

From here on an RTL change needs a reason from a report, a review case or a
failing test, and it is recorded in this folder with that reason and the runs
that it calls for again.

One such change has been made. Four bench cases written from the interface
failed on the frozen RTL (commit ededa8d), three in the tile's window control
and one in the top's APB bridge, and the RTL was mended at commit 4439d87
(``runs/rtl_mends.rst``). The mends call for a new build of both levels from
synthesis, their sign-off and the own checks, which run release-1 made from
a clean checkout. The RTL is frozen again at 4439d87.
