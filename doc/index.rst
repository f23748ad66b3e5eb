Bauska-DLM documents
====================

- `Plan <plan.html>`_, the specification with its floorplan and clocking
- `Ports and registers <interface.html>`_
- `Design review <design_review.html>`_
- `Integration notes <integration.html>`_
- `Releases <releases.html>`_, the release history with the figures of earlier releases
