Henley-DSLM documents
=====================

- `Specification <specification.rst>`_
- `Interface specification <interface.rst>`_
- `Integration notes <integration.rst>`_
- `Design review <design_review.rst>`_
- `Protocol models <models.rst>`_
- `Releases <releases.rst>`_
