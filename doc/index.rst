Hirta-MTM
=========

Hirta-MTM is the barrel muon stub-to-track matcher of the track-trigger
correlator, one block per 30-degree wedge, in ASAP7 at 1.10 GHz with a
1.15 GHz revision by timing ECO. This is its user guide.

.. toctree::
   :maxdepth: 2

   plan
   interface
   crossbar_protocol
   design_review
   integration
