Rognac-RTU
==========

Rognac-RTU is the shadow-ray traversal unit of a GPU ray-tracing core:
sixteen traversal tiles under one top level in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 1

   spec
   interface
   integration
   physical
   verification
   design_review
