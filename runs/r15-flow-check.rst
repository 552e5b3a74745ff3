r15: the flow at a63d53a from r13's placed stages
=================================================

``make final NUM_THREADS=8`` in a fresh clone of commit d9da9ea (whose flow is a63d53a's), with ``build/`` holding a copy of
r13's synthesis, floorplan, grid, global placement, scan stitching and placement stages, whose inputs are unchanged. The
tree stage ran again because its script now checks the logic row count.

- The tree stage's database (``tree.odb``) is the same as r13's, byte for byte.
- After the tree's repair the database differs from r13's, although the repair's log gives the same figures (422 hold
  buffers, the same worst slacks and area), and global and detailed route then diverge from r13's.
- The ECO stage's first check::

      ECO pass 0: setup -5.44 ps, TNS -10.65 ps, hold -48.89 ps, slew 95, cap 0, cells -, nets -, router -

  and its first pass stopped in the incremental detailed route::

      [ERROR DRT-1231] Pin u_pipeline\/g_port\[4\].u_port\/g_skid\[1\].stored\[29\]_reg/SE does not have access point
      Error: eco.tcl, 184 DRT-1231

So the ECO stage's pin access fault is not the fourth tree design's: release 1.0's tree and ECO stage hit it too once the
route differs from r13's. r13, and a later ``make signoff`` from a clean checkout of 959cbdb, passed the ECO stage; r15 did
not, and nothing after it ran. Why the repaired database differs from r13's at the same thread count was not found.
