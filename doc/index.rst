Scheat-DDE
==========

Scheat-DDE is a four-lane Parquet DELTA_BINARY_PACKED decoder in ASAP7.

.. toctree::
   :maxdepth: 2

   spec
   interface
   partitions
   integration
   design_review
   releases
