Bobolink-MPE
============

Bobolink-MPE is the matrix outer-product engine with codebook dequantization
of one cluster of the server CPU. Start with the specification, and use the
interface and microarchitecture documents when you verify a port or a
boundary.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   integration
   design_review
   mutants
