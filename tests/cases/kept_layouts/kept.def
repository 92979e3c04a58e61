DESIGN kept ;
END DESIGN
