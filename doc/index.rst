boreray-kve documents
=====================

boreray-kve is the key-value NVMe command engine of the KV SSD controller,
built on ASAP7 at 900 MHz with four hardened index cache slices. Its
documents are:

* *boreray-kve specification*, the design with its floorplan, clocking,
  power and derived budgets
* *boreray-kve interface*, what is seen at the ports and registers
* *boreray-kve integration notes*, the rules and views for chip integration
* *boreray-kve design review*, the faults found in the plan and their fixes
* *boreray-kve protocol models*, the Murphi models of the tracker and the
  slice pipeline
