Run 19: release 1.1 built again from its commit
===============================================

Release 1.2 replaces 1.1 in place, so the sign-off's frozen check of 1.2 compares its ports,
pin shapes, pin order and outline with the routed layout of 1.1. That layout is built from the
release commit of 1.1 by ``make release-1.1``. The target takes commit d8311ca from the
repository with ``git archive`` into ``build/release-1.1/src``, runs that commit's own ``make gds
eco`` there at 8 threads, the thread count of the release run r17, and compares the routed DEFs
of the base and of ECO 1 with the checksums of run r17 in ``releases/release-1.1.sha256``:

.. code-block:: text

   cd build/release-1.1/src && sha256sum --check /work/main/releases/release-1.1.sha256
   build/rtb/final.def: OK
   build/rtb_eco/final.def: OK

The build ran on 2026-12-24 from 23:22 to 23:53 UTC beside other work, with the Makefile of commit
ee5dba3. Both routed DEFs are byte for byte those of run r17, so 1.1 is still built exactly
from its commit, and the 1.2 flow takes the pin shapes of 1.1 from this ECO layout
(``scripts/pin_shapes.py``, which wrote ``flow/pins_release_1_1.tcl``).

Only the DEFs were compared. The GDS, the views and the sign-off of 1.1 were not run again.
