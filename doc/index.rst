Swale-DMC documents
===================

Swale-DMC is a four-channel LPDDR5X command scheduler and frequency-switch
sequencer, built as one flat block on ASAP7. Its documents are listed below.

- `Swale-DMC specification <plan.rst>`_: the design, its pipeline,
  scheduling, frequency switch, memories, floorplan, power, clock, scan and
  verification, with the derivation of its main sizes and margins
- `Swale-DMC interface <interface.rst>`_: everything seen at the ports and
  registers, fully enough to verify the block from
- `Swale-DMC design review <design_review.rst>`_: the faults found in the
  plan, their fixes, and the test or run that covers each
- `Protocol models <models.rst>`_: the model-checked frequency-switch protocol
  and picker pipeline, what they leave out and what they found
- `Swale-DMC integration notes <integration.rst>`_: placing the block in the
  SoC, its pins and port timing, routing over it, its power and IR-drop
  share, its queue depth and hand-off views
