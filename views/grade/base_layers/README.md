# Base-layer digest of the 1.25 GHz grade

Written by `scripts/base_digest.sh` from the grade's routed database and GDS (grade-1): `instances.txt.gz` lists
every instance with fill and taps, `layers.txt` gives a digest of each GDS layer's flattened and merged geometry, and
`digest.txt` sums both. `make grade-digest` (in `make grade-checks` and `make signoff`) compares every grade build with
it, and a metal-only change of the grade would compare its layout with it, metal and via layers allowed.
