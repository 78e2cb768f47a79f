Isopod-HMB
==========

Isopod-HMB is the host memory buffer cache of the SSD controller, a flat ASAP7 block at 900 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   protocol_models
   integration
   verification
   design_review
