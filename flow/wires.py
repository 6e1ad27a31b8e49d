import odb


# Shapes of a routed net without its vias. The shape object is reused from one step
# to the next, so a caller keeps its coordinates, never the object.
def segments(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            if not path_shape.shape.isVia():
                yield path_shape.shape
