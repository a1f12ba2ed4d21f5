.. ----------------------------------------------------------------------------
.. 30_release_1.3.2_rebuild.rst
.. Release 1.3.2 rebuilt from its commit in a work tree
.. ----------------------------------------------------------------------------

=========================================
Run 30: release 1.3.2 from commit 2a8c160
=========================================

From release 1.4 on, the RTL holds the changes of releases 1.3.1 and 1.3.2,
and their patches no longer apply to it. The tree therefore no longer builds
the two metal-only releases itself. They are built from commit 2a8c160 in a
git work tree, which ``make release-1.3.2`` makes under
``build/releases/1.3.2`` before it checks the results against
``eco/base.sha256``, ``eco/eco1.sha256`` and ``eco/eco2.sha256``.

The main branch at commit e0e4aae was cloned into an empty folder, and a
detached work tree of commit 2a8c160 was added next to it. ``make eco2-gds
NUM_CORES=8`` ran in the work tree with an empty HOME. The first attempt ran
with a search path that held only the system Python, and it stopped after
415 s, once release 1.3's layout was built and found equal to
``eco/base.sha256``, because the spare map of release 1.3.1 imports
networkx, which only the machine's own Python has. The same command was run
again in the same tree with that Python first in the search path, and it
ended in 813 s. The six results equal those of runs 25 and 28, byte for
byte.

.. code-block:: text

   3492ed4cc5036194...  build/flow/6_final.def        release 1.3
   f75d8301f7af23d9...  build/flow/6_final.gds        release 1.3
   f361d187dacc6909...  build/eco/flow/6_final.def    release 1.3.1
   9032b0825ecd889c...  build/eco/flow/6_final.gds    release 1.3.1
   6b95bfe7eabdc29a...  build/eco2/flow/6_final.def   release 1.3.2
   adcbed5abbfab85e...  build/eco2/flow/6_final.gds   release 1.3.2
   points 45528, equal 45528, different 0, not proved 0, solver calls 2

The last line is the proof of the structure-keeping reference of release
1.3.2 (``make eco2-keep``) in the same build. ``make eco2-views`` and ``make
eco2-model-check`` then ran in the same tree, and the model check passed with
+0.80 ps at most, as in run 29. Its table is the release 1.3.2 side of the
comparison in Snowberry-U3TA integration notes, section 14. No sign-off ran on this
build, because runs 28 and 29 stand for release 1.3.2 and its inputs are
unchanged. The tree's ``make release-1.3.2`` was not yet committed when the
run was made; it runs the same command in the same kind of work tree.
