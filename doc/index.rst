Laburnum-SER
============

Laburnum-SER is the tagged wire-format message serializer of the RPC offload
chip, a flat block on ASAP7 at 1.45 GHz. Its documents are:

- *Specification* (``specification.rst``): the design, its units and figures
- *Ports and registers* (``interface.rst``): everything seen at the ports
- *Integration notes* (``integration.rst``): the hand-off views and how to use them
- *Design review* (``design_review.rst``): findings, their tests and runs
