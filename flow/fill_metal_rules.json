{
    "comment": "Metal1 to Metal4 fill of both levels (specification, section Fill and density), in the router's rule format. Written from the kit's layout rules, section 5.18 (Metal(n):filler): fill 1.0 to 5.0 um wide, 0.42 um or more from any other metal; here 0.6 um from fill and from other metal, shapes from 5 by 5 um down to 1 by 1 um, tried largest first, the longer side along the layer's routing direction.",
    "layers" : {
        "Metal1" : {
            "layer": 8, "datatype": 22, "name": "Metal1", "space_to_outline": 0,
            "non-opc": {"datatype": 22, "width": [5.0, 5.0, 5.0, 2.0, 2.0, 1.0], "height": [5.0, 2.0, 1.0, 2.0, 1.0, 1.0],
                        "space_to_fill": 0.6, "space_to_non_fill": 0.6}
        },
        "Metal2" : {
            "layer": 10, "datatype": 22, "name": "Metal2", "space_to_outline": 0,
            "non-opc": {"datatype": 22, "width": [5.0, 5.0, 5.0, 2.0, 2.0, 1.0], "height": [5.0, 2.0, 1.0, 2.0, 1.0, 1.0],
                        "space_to_fill": 0.6, "space_to_non_fill": 0.6}
        },
        "Metal3" : {
            "layer": 30, "datatype": 22, "name": "Metal3", "space_to_outline": 0,
            "non-opc": {"datatype": 22, "width": [5.0, 5.0, 5.0, 2.0, 2.0, 1.0], "height": [5.0, 2.0, 1.0, 2.0, 1.0, 1.0],
                        "space_to_fill": 0.6, "space_to_non_fill": 0.6}
        },
        "Metal4" : {
            "layer": 50, "datatype": 22, "name": "Metal4", "space_to_outline": 0,
            "non-opc": {"datatype": 22, "width": [5.0, 5.0, 5.0, 2.0, 2.0, 1.0], "height": [5.0, 2.0, 1.0, 2.0, 1.0, 1.0],
                        "space_to_fill": 0.6, "space_to_non_fill": 0.6}
        }
    }
}
