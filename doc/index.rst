Laburnum-SER
============

Laburnum-SER is the tagged wire-format message serializer of the RPC offload
chip, a flat block on ASAP7 at 1.45 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
