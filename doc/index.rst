Fenghuang-FCT flow counter table
================================

The flow counter table counts bytes and packets for the 1,024 flows of one
match-action stage and reports idle flows to the host. It is built flat in
ASAP7 on a 1.125 GHz core clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   model_checking
   release_notes
