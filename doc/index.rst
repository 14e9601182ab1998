Kamancheh-ICE
=============

Kamancheh-ICE is the uplink interference-cancellation engine of the WCDMA
NodeB baseband chip, one for each cell, in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   plan
   interface
   residual
   regeneration
   integration
   design_review
