# Release 1.1's routed base as taped out: run r27's 6_final.def, digest by
# sha256sum, checked with sha256sum --strict -c in the base's build folder
2ee137e87b0596275c4f7cb20e50ed1c11bb75c49ed8d1228110c03753446294  6_final.def
