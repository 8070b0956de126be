Runs
====

One row a run that decided something; slow corner, functional mode. Placed
figures use ideal clocks. Each run has its record beside this file.

==========  ========  =========  =========  ========  ========  ========  =====  ===========  ==========================
run         level     stage      WNS (ns)   TNS (ns)  hold      overflow  DRC    area (mm2)   record
==========  ========  =========  =========  ========  ========  ========  =====  ===========  ==========================
caab80b     both      synthesis  est. met   n/a       n/a       n/a       n/a    0.84 / 1.05  sizing.rst
b51cc0c     trk_part  placed     +0.29      0         n/a       0         n/a    1.526 core   placement.rst
b51cc0c     trk_top   placed     +0.11      0         n/a       0         n/a    8.33 (L)     placement.rst
==========  ========  =========  =========  ========  ========  ========  =====  ===========  ==========================
