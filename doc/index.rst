Bauska-DLM documents
====================

- `Plan <plan.html>`_, the specification with its floorplan and clocking
- `Ports and registers <interface.html>`_
- `Design review <design_review.html>`_
- `Integration notes <integration.html>`_
