Waxwing-OE
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   protocol_models
   design_review
