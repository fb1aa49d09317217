Madrone-TCD
===========

Madrone-TCD is the turbo-TCM decoder of the return link, hardened as one
flat block on IHP SG13G2 at 115 MHz.

.. toctree::
   :maxdepth: 1

   specification
   algorithm
   microarchitecture
   interface
   integration
   liberty_views
   design_review
