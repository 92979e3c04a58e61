boreray-kve
===========

boreray-kve is the key-value NVMe command engine of the KV SSD controller,
built on ASAP7 at 900 MHz with four hardened index cache slices.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
