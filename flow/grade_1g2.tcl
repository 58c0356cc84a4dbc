# speed grade 1.2 GHz: what its layout sets apart from the release's settings
