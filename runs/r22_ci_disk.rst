=====================================================
r22: CI at the landing of fec15e8 ran out of disk
=====================================================

CI ran ``.ci/run`` on a clean clone of commit fec15e8, on this machine, and ended after 2,182 s
with:

.. code-block:: text

   scripts/ci.sh: line 30: echo: write error: No space left on device
   sed: couldn't flush stdout: No space left on device
   CI took 2153 s
   85 passed, 1 failed

The disk was full: ``scripts/ci.sh`` could not even write the failed step's verdict, so the
part of the output that CI shows does not name the step that failed. The 85 steps that it
shows passed, among them the frozen block's layout checks (1,581 s), 2.0's (659 s) and 2.1's
masks and views. The fec15e8 commits did not land.

Cause
=====

Beside CI's clone the disk held three build folders: the working build (39 GB), the clone of
the dry run r21 (25 GB at its end) and that of the release run r18 (31 GB). About 24 GB were
free before CI started, and CI's clone grows to about 25 GB (r21's clone, measured after its
run). The design and the flow are not involved: in r21 the same steps passed on a clean clone.

What changed
============

- The r21 and r18 clones were removed (the r18 reports, under 30 MB, were kept outside the
  repository) and the working build's experiment folders were emptied. 92 GB were then free.
- CI's first step, ``make check_disk_space``, now fails when the disk under ``build/`` has less
  than 30 GB free (``CI_DISK_GB``), so that a full disk shows as such and not as a later step's
  failure. Its bad input, ``make test_check_disk_space``, asks for 1,000,000 GB and must fail;
  it does (``FAIL  92 GB free under build/, at least 1000000 needed``).
- The release run (r23) runs in a clone of its own, and its build folder is trimmed to its
  reports after it, before CI runs again.
